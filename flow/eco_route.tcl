# karnali repair ECO on the routed database, with new cells and new wires
# After the flavor swaps of 7_3_eco, the routed parasitics may still leave setup, hold or slew
# misses that no swap mends: a weak register on a long wire, a scan input straight from its
# neighbour's output, a key net drawn longer by the detailed router than global routing had it.
# This stage repairs them on the extracted parasitics with the resizer (sizing, buffers and delay
# buffers), legalizes only the new and resized cells, takes the wires off every net whose pins
# changed or moved, and routes those nets again incrementally. The clock nets above the leaves
# are routed again too, on M6 and M7 (below).
source flow/common.tcl

# Margins in ps over the limits, and in percent inside the slew limit, as at global route
set eco_setup_margin 2.0
set eco_hold_margin 4.0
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

# The latest and earliest clock pin of each clock at the slow corner, by the edge that each
# register uses: the falling-edge registers (SDFL) count from the clock's falling edge.
proc report_clock_tree {label} {
    foreach clock [all_clocks] {
        set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
        set latest ""
        set earliest ""
        foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^S?DFFL|^SDFL} $master]} {
                set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
            } else {
                set arrival [get_property $pin arrival_max_rise]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival [get_full_name $pin]]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival [get_full_name $pin]]
            }
        }
        if {$latest eq ""} continue
        puts [format "ECO route %s: clock %s latest %.1f ps at %s, earliest %.1f ps at %s, spread %.1f ps" \
            $label [get_full_name $clock] [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] \
            [lindex $earliest 1] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    }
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
report_clock_tree before
step_done setup

# Clock nets above the leaves on M6 and M7
# The extraction gives a straight wire one resistor, with the wire's capacitance at its far end, so
# a long clock wire delays its loads by about its whole resistance times its capacitance, where the
# placement estimate gives half of that. On the routed database of e3e8b34, the clock-tree stage's
# estimate of 341.8 ps for the latest sink at the slow corner became 377.5 ps on the extracted
# wires: the net of clkbuf_4_8_0_clk_regs (147 um on M5 and M6, nine buffer loads) gave one load
# 34.3 ps of wire delay where 14.3 ps were estimated, and the trunk from the port ran one 93 um
# wire on M5 of 1.8 kohm with 16 fF at its far end. M6 and M7 have about 12 ohm/um, M4 and M5
# about 20. The clock nets whose loads are all clock buffers or clock gates are routed again on
# M6 and M7, and the leaf nets keep their wires. On that database, with placement estimates, the
# clock wires at M7's values brought the latest sink from 341.8 to 306.9 ps and the earliest from
# 285.9 to 263.0 ps. Until they are routed, these nets are estimated at the mean of M6 and M7,
# so that the repairs below see their new arrivals: on that database, with every other net
# extracted, the latest sink then came to 303.8 ps and the earliest to 257.4 ps at the slow
# corner, against 377.5 and 294.3 ps. The extraction's lumped capacitance will add to these.
set clock_upper_layers {M6 M7}
set clock_upper_rc {0.0122 0.1616}
set upper_clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    # The port's own net, a few um long, keeps its wire and the pin's layer.
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
            incr sinks
        }
    }
    if {$loads && !$sinks} {
        lappend upper_clock_nets $net
    }
}
set_wire_rc -clock -resistance [lindex $clock_upper_rc 0] -capacitance [lindex $clock_upper_rc 1]
foreach net $upper_clock_nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
}
# The timer keeps the delays of the extracted wires until told that they are stale.
sta::delays_invalid
puts "ECO route: [llength $upper_clock_nets] clock nets above the leaves to route again on [join $clock_upper_layers -]"
report_state "with the clock nets above the leaves estimated"
report_clock_tree "with the clock nets above the leaves estimated"
step_done "clock nets"

set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
report_state "after electrical repair"
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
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
# The clock nets above the leaves join them. The incremental global route keeps the route of a
# net whose pins have not moved, even with its wire taken off, so each of these nets is made anew
# under its own name, with the same pins and no wire, and is routed on the new layers.
set block [ord::get_db_block]
set renewed {}
foreach net $upper_clock_nets {
    set position [lsearch -exact $changed $net]
    if {$position >= 0} {
        set changed [lreplace $changed $position $position]
    }
    set name [$net getName]
    set iterms [$net getITerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
    set renewed_net [odb::dbNet_create $block $name]
    $renewed_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm connect $renewed_net
    }
    lappend renewed $renewed_net
}
set upper_clock_nets $renewed
set rerouted_clock [llength $renewed]
lappend changed {*}$renewed
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO route: $new_cells new cells, $resized resized, [llength $changed] nets to route again, $rerouted_clock of them clock nets above the leaves"
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_upper_layers -]
global_route -end_incremental -congestion_report_file $build/7_4_eco_route_congestion.rpt
step_done "global route"

# The detailed router reads and checks the whole design however few nets have changed. On the
# fifth run's layout its first pass held 40 GB a fifth of the way through, as in 7_2_route, so
# nothing else can run beside it and it takes 14 cores as there.
if {[llength $changed]} {
    set_thread_count 14
    detailed_route -output_drc $build/7_4_eco_route_drc.rpt -droute_end_iter $route_iterations \
        -or_seed $route_seed -verbose 1
    step_done "detailed route"
    for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
        repair_antennas -ratio_margin $antenna_margin
        legalize $build/7_4_eco_route.odb
        detailed_route -output_drc $build/7_4_eco_route_drc.rpt -droute_end_iter $route_iterations \
            -or_seed $route_seed -verbose 1
        step_done "antenna round $round"
    }
}
# Where the clock nets above the leaves were routed, in um of wire by layer
set layer_lengths [dict create]
foreach net $upper_clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr layer_lengths $layer $length
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
set summary {}
foreach layer [lsort [dict keys $layer_lengths]] {
    lappend summary [format "%s %.1f" $layer [microns [dict get $layer_lengths $layer]]]
}
puts "ECO route: clock nets above the leaves, um of wire by layer: [join $summary {, }]"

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
report_clock_tree after
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
