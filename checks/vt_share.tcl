# SLVT share of the standard cells in a database, by count and by area

proc give_up {reason} {
    puts "vt_share FAIL $reason"
    exit 1
}

try {
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/8_final.odb"}]
    set limit [expr {[info exists ::env(CHECK_SLVT_LIMIT)] ? $::env(CHECK_SLVT_LIMIT) : 28.0}]
    if {![string is double -strict $limit]} {
        give_up "limit $limit is not a number"
    }
    if {![file readable $database]} {
        give_up "$database is missing"
    }
    if {[catch {read_db $database} message]} {
        give_up "cannot read $database: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        give_up "$database holds no design"
    }

    # Cells by threshold flavor
    # Taps, fill and decap carry no logic and are left out, as in the sign-off's count of placed cells.
    set count {}
    set area {}
    set physical 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
            lappend unknown [$master getName]
            continue
        }
        dict incr count $flavor
        dict set area $flavor [expr {([dict exists $area $flavor] ? [dict get $area $flavor] : 0.0) + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[llength $unknown]} {
        give_up "[llength $unknown] cells of no ASAP7 flavor, such as [lindex $unknown 0]"
    }
    set cells [tcl::mathop::+ 0 {*}[dict values $count]]
    set total_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
    if {!$cells} {
        give_up "$database holds no standard cells"
    }

    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach flavor {L R SL SRAM} {
        if {![dict exists $count $flavor]} continue
        puts [format "  %-4s %7d cells %5.1f%%  %10.1f um2 %5.1f%%" $flavor [dict get $count $flavor] \
            [expr {100.0 * [dict get $count $flavor] / $cells}] [expr {[dict get $area $flavor] / $units / $units}] \
            [expr {100.0 * [dict get $area $flavor] / $total_area}]]
    }
    puts "  $physical taps, fill and decap cells left out"
    set share 0.0
    set area_share 0.0
    if {[dict exists $count SL]} {
        set share [expr {100.0 * [dict get $count SL] / $cells}]
        set area_share [expr {100.0 * [dict get $area SL] / $total_area}]
    }
    puts [format "SLVT share %.1f%% of %d cells, limit %.0f%%; %.1f%% of the cell area" $share $cells $limit $area_share]
    if {$share > $limit} {
        give_up [format "SLVT share %.1f%% over %.0f%%" $share $limit]
    }
    puts "vt_share PASS"
} on error {message} {
    give_up "stopped: $message"
}
