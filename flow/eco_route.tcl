# karnali repair ECO on the routed database, with new cells and new wires
# After the flavor swaps of 7_3_eco, the routed parasitics may still leave setup, hold or slew
# misses that no swap mends: a weak register on a long wire, a scan input straight from its
# neighbour's output, a key net drawn longer by the detailed router than global routing had it.
# This stage repairs them on the extracted parasitics with the resizer (sizing, buffers and delay
# buffers), legalizes only the new and resized cells, takes the wires off every net whose pins
# changed or moved, and routes those nets again incrementally.
source flow/common.tcl
source flow/route_retry.tcl

# Margins in ps over the limits, and in percent inside the slew limit, as at global route
# Hold is repaired 2 ps past the planned 4 ps margin, for the detailed router's changes to the
# nets that it routes again. In the run of 6179628 hold fell from +4.2 ps at the repair to
# +0.7 ps on the final extraction, with the clock nets above the leaves routed again as well.
set eco_setup_margin 2.0
set eco_hold_margin 6.0
set eco_slew_margin 5
set eco_cap_margin 5
set route_iterations 16
set route_seed 7

proc report_state {label} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_report [utl::teeStringEnd]
    set slew_pins [llength [regexp -all -inline -line {\(VIOLATED\)} $slew_report]]
    puts [format "ECO route %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d slew pins over the limit" \
        $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $slew_pins]
}

# Each net's pins, and each instance's master and origin, so that the repair's changes can be
# found afterwards
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    }
    foreach net [[ord::get_db_block] getNets] {
        dict set state net [$net getName] [net_pins $net]
    }
    return $state
}

proc unchanged_instance {state inst} {
    set name [$inst getName]
    if {![dict exists $state inst $name]} {
        return 0
    }
    return [expr {[dict get $state inst $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]}]
}

# Nets that need new wires: new nets, nets whose pins changed, and nets on a moved or resized cell
proc changed_nets {state} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $state net $name] || [dict get $state net $name] ne [net_pins $net]} {
            lappend changed $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {![unchanged_instance $state [$iterm getInst]]} {
                lappend changed $net
                break
            }
        }
    }
    return $changed
}

read_design $build/7_3_eco.odb
read_libraries
# The resizer estimates the nets that it changes from the source of the last estimate, and
# without one it gives them no wire at all (EST-0027). Placement estimates are made first and
# then replaced by the extracted wires, so that only the changed nets are estimated.
estimate_parasitics -placement
# The wires are those of 7_2_route, which 7_3_eco extracted; its swaps keep every wire.
read_spef -corner slow $build/7_3_eco.spef
read_spef -corner fast $build/7_3_eco.spef
set ::clock_tree_built 1
read_constraints $func_sdc
# As in the flow's other repairs, scan enable and test mode stay free, so that shift paths get
# their hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_state before
report_clock_tree "ECO route before"
step_done setup

set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_state "after electrical repair"
# The second round (flow/eco_repair.sh) sizes cells and swaps pins only. Its global router
# takes the first round's routes from their wires, and rebuffering a net whose route then misses
# a pin stopped the resizer (RSZ-0074) or crashed it.
set setup_moves {}
if {[info exists ::env(ECO_ROUTE_SIZING_ONLY)]} {
    set setup_moves -skip_buffering
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning \
    {*}$setup_moves -verbose
report_state "after setup repair"
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
report_state "after hold repair"
report_check_types -max_slew -max_capacitance -violators
step_done repair

# Legalize with the untouched cells locked, so that only new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged_instance $before $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $build/7_4_eco_route.odb
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set new_cells 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before inst $name]} {
        incr new_cells
    } elseif {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set changed [changed_nets $before]
foreach net [access_pin_nets] {
    if {$net ni $changed} {
        lappend changed $net
    }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO route: $new_cells new cells, $resized resized, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/7_4_eco_route_congestion.rpt
step_done "global route"

# The detailed router reads and checks the whole design however few nets have changed. On the
# fifth run's layout its first pass held 40 GB a fifth of the way through, as in 7_2_route, so
# nothing else can run beside it and it takes 14 cores as there.
# The router can also stop on a pin for which it finds no access point (DRT-1231), on a net that
# the repair did not touch: in the run of b8f5e9b, on the scan enable pin of
# u_check/u_front/buffer_local[0][3] four minutes in. The stage then starts again from 7_3_eco in a
# new process (flow/route_attempts.sh), and such pins' nets lose their wires with the changed ones.
if {[llength $changed]} {
    set_thread_count 14
    detailed_route_or_retry -output_drc $build/7_4_eco_route_drc.rpt \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    step_done "detailed route"
    for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin $antenna_margin
        legalize $build/7_4_eco_route.odb
        detailed_route -output_drc $build/7_4_eco_route_drc.rpt -droute_end_iter $route_iterations \
            -or_seed $route_seed -verbose 1
        step_done "antenna round $round"
    }
}
report_clock_layers "ECO route"
check_antennas -report_file $build/7_4_eco_route_antennas.rpt
if {[catch {check_placement -verbose} message]} {
    write_db $build/7_4_eco_route.odb
    stage_error "illegal cell placement: $message"
}
global_connect
write_db $build/7_4_eco_route.odb
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}

# Timing on the new wires. Extraction re-encodes the routed wires (see eco.tcl), so it runs only
# after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_4_eco_route.spef
read_spef -corner slow $build/7_4_eco_route.spef
read_spef -corner fast $build/7_4_eco_route.spef
step_done extraction
report_state after
report_clock_tree "ECO route after"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
