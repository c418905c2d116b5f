# SLVT cells with the most setup slack go back to LVT, which has the same footprint

proc slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

# Swaps the SLVT cells whose worst output slack exceeds min_slack ps, most slack first, until
# the share of SLVT cells is at most target.
proc swap_slack_vt {target min_slack} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set twin [$db findMaster [regsub {_SL$} $name _L]]
        if {$twin eq "NULL"} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set pin_slack [get_property $pin slack_max]
            if {[string is double -strict $pin_slack]} {
                set slack [expr {min($slack, $pin_slack)}]
            }
        }
        if {$slack > $min_slack && $slack < 1e9} {
            lappend candidates [list $slack $inst $twin]
        }
    }
    set share [slvt_share]
    set swapped 0
    set needed [expr {int(ceil(($share - $target) * [core_cell_count]))}]
    foreach item [lsort -real -decreasing -index 0 $candidates] {
        if {$swapped >= $needed} break
        lassign $item slack inst twin
        $inst swapMaster $twin
        incr swapped
    }
    puts [format "SLVT share %.1f%% before, %d candidates over %d ps, %d swapped to LVT, %.1f%% after" \
        [expr {100 * $share}] [llength $candidates] $min_slack $swapped [expr {100 * [slvt_share]}]]
}

proc core_cell_count {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            incr cells
        }
    }
    return $cells
}
