# Utilization and core aspect of a database against the floorplan targets

proc give_up {reason} {
    puts "utilization FAIL $reason"
    exit 1
}

try {
    source flow/settings.tcl
    set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/8_final.odb"}]
    if {![file readable $database]} {
        give_up "$database is missing"
    }
    if {[catch {read_db $database} message]} {
        give_up "cannot read $database: $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || ![llength [$block getRows]]} {
        give_up "$database holds no floorplan"
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_width [expr {double([$core dx]) / $units}]
    set core_height [expr {double([$core dy]) / $units}]
    set core_area [expr {$core_width * $core_height}]

    # Cell and macro area
    # Fill and decap go in after placement to close the gaps, so they are left out.
    set cell_area 0.0
    set cells 0
    set macro_area 0.0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {!$cells} {
        give_up "$database holds no standard cells"
    }

    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set density [expr {$cell_area / ($core_area - $macro_area)}]
    set aspect [expr {$core_width / $core_height}]
    # A few percent of slack on the aspect, since the core snaps to whole rows and sites
    set aspect_tolerance 0.03
    lassign $utilization_band low high

    puts [format "  core %.2f x %.2f um, %.1f um2" $core_width $core_height $core_area]
    puts [format "  %d macros %.1f um2, %d standard cells %.1f um2" $macros $macro_area $cells $cell_area]
    puts [format "  utilization   %.3f   limit %.2f to %.2f, target %.2f" $utilization $low $high $target_utilization]
    puts [format "  cell density  %.3f   limit %.2f, cells over the core outside macros" $density $place_density]
    puts [format "  aspect ratio  %.3f   limit %.2f within %.0f%%" $aspect $aspect_ratio [expr {100 * $aspect_tolerance}]]

    set misses {}
    if {$utilization < $low || $utilization > $high} {
        lappend misses [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
    }
    if {$density > $place_density} {
        lappend misses [format "cell density %.3f over %.2f" $density $place_density]
    }
    if {abs($aspect - $aspect_ratio) > $aspect_tolerance * $aspect_ratio} {
        lappend misses [format "aspect ratio %.3f, not %.2f" $aspect $aspect_ratio]
    }
    if {[llength $misses]} {
        give_up [join $misses ", "]
    }
    puts "utilization PASS"
} on error {message} {
    give_up "stopped: $message"
}
