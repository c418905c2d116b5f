# One fault planted in the placed design, then the flow's own check that must stop on it
source flow/common.tcl

set fault $::env(FLOW_FAULT)
set work $build/tests
read_design $build/5_place.odb
read_libraries

switch $fault {
    unmatched {
        set sdc $work/unmatched.sdc
        exec sed {s/get_ports m_axis_\*/get_ports m_axi_*/} $func_sdc > $sdc
        read_constraints $sdc
    }
    unconstrained {
        set sdc $work/unconstrained.sdc
        exec grep -v {set_output_delay.*m_axis} $func_sdc > $sdc
        read_constraints $sdc
        check_constraints $asynchronous_ports
    }
    supply {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        check_supplies
    }
    macro {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq [lindex $tag_macro 0]} {
                set box [$inst getBBox]
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {[$box xMin] - 5000}] [$box yMin]
                $inst setPlacementStatus FIRM
                break
            }
        }
        set problems [macro_problems]
        if {[llength $problems]} {
            stage_error "illegal macro placement:\n  [join $problems "\n  "]"
        }
    }
}
puts "no check stopped the $fault fault"
