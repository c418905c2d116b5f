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

# A clock buffer or clock gate: a cell whose output drives a clock net
proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Swaps the SLVT cells whose worst output slack exceeds min_slack ps, most slack first, until
# the share of SLVT cells is at most target.
proc swap_slack_vt {target min_slack} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        # The clock tree keeps the flavor that it was built in. Its pins carry the slack of the
        # data paths, so a branch with slack went to LVT whole: in the ECO run (e128cb2), 198
        # clock buffers, and the branch under clkbuf_6_32_0_clk_regs arrived 10.8 ps later at the
        # slow corner for it (placement estimates), the latest rising edge of the tree.
        if {[clock_cell $inst]} continue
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
