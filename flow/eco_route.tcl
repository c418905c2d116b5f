# karnali repair ECO on the routed database, with new cells and new wires
# After the flavor swaps of 7_3_eco, the routed parasitics may still leave setup, hold or slew
# misses that no swap mends: a weak register on a long wire, a scan input straight from its
# neighbour's output, a key net drawn longer by the detailed router than global routing had it.
# This stage repairs them on the extracted parasitics with the resizer (sizing, buffers and delay
# buffers), legalizes only the new and resized cells, takes the wires off every net whose pins
# changed or moved, and routes those nets again incrementally.
source flow/common.tcl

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

# Late clock pins on leaves of their own
# The tree stage balances the rising edge on placement estimates, with the clock nets above the
# leaves at M6 and M7 values; on the extracted wires a few branches can still come in late. In the
# run of c16c444 the latest pins were registers of the extractor and three macros behind one copy of
# a leaf parent at the die's west side, at 350.8 ps. Each register or macro whose clock latency (the
# falling edge less half a period for a falling-edge register, as report_clock_tree counts it) comes
# later than the target gets a leaf of its own on its leaf parent's input net, where its old leaves
# stood (at most a full leaf's worth of pins), so that its edge passes one buffer less and its leaf
# wire stays as it was, while the wire above, on M6 and M7, reaches one leaf further;
# the tree stage does the same for the falling-edge registers. A pin that the tree stage has
# already moved so (clkbuf_fall*) stays: its leaf stands beside its old parent, and one level more
# would draw the net above out to it (13 registers at 357.4 ps in the run of c16c444, against
# 350.8 ps or less before). The pins' old leaf nets, the
# parents' input nets and the new leaves' nets are then routed again with the repair's nets. On the
# layout of 6179628, which had no register over 322 ps, a trial target of 315 ps moved 9,655
# registers onto 436 new leaves.
set eco_late_target 342.0
set eco_leaf_room 24
set eco_leaf_buffer BUFx16f_ASAP7_75t_SL
# The clock nets that change here are estimated at the mean of M6 and M7 until they are routed and
# extracted; the platform's clock wire would put them at 51 ohm/um. The tree stage adds half the
# resistance again (cts.tcl), which matches the extraction over the whole tree, but a single net
# estimated so among extracted ones reads late: in the run of c16c444 the net above the late pins'
# leaf parent (clknet_5_2_0_clk_regs) took 13.8 ps extracted and 29.4 ps so estimated, and every
# clock pin below it would have read 16 ps late in the repair.
set eco_clock_rc {0.0122 0.1616}
set_wire_rc -clock -resistance [lindex $eco_clock_rc 0] -capacitance [lindex $eco_clock_rc 1]
set block [ord::get_db_block]
set late_groups [dict create]
set late_left 0
foreach clock [all_clocks] {
    set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
    foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^S?DFFL|^SDFL} $master]} {
            set latency [expr {[get_property $pin arrival_max_fall] - $fall_time}]
        } else {
            set latency [get_property $pin arrival_max_rise]
        }
        if {$latency <= $eco_late_target} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver NULL
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
        }
        set parent NULL
        set leaf NULL
        if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
            set leaf [$driver getInst]
            set parent [[[$leaf findITerm A] getNet] getFirstOutput]
        }
        if {$parent eq "NULL" || ![string match clkbuf* [[$parent getInst] getName]] ||
            [string match clkbuf_late* [$leaf getName]] || [string match clkbuf_fall* [$leaf getName]]} {
            puts "late clock pin left where it was: [get_full_name $pin]"
            incr late_left
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        dict lappend late_groups [[$parent getInst] getName] \
            [list $pin $leaf_x $leaf_y [get_full_name [get_nets -of_objects $pin]] [$leaf getName]]
    }
}
set late_taps 0
set late_moved 0
dict for {parent_name pins} $late_groups {
    set parent [$block findInst $parent_name]
    set parent_net [get_nets [[[$parent findITerm A] getNet] getName]]
    set pins [lsort -index 4 [lsort -integer -index 1 $pins]]
    set count [expr {int(ceil([llength $pins] / double($eco_leaf_room)))}]
    set size [expr {int(ceil([llength $pins] / double($count)))}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
        set group [lrange $pins $first [expr {$first + $size - 1}]]
        # insert_buffer takes the net of a single load pin in place of the one given (RSZ-0069), so a
        # late pin alone takes the nearest other clock pin of its leaf with it; one that is its
        # leaf's only load stays where it is.
        if {[llength $group] == 1} {
            lassign [lindex $group 0] late_pin late_x late_y late_net
            set late_box [[sta::sta_to_db_pin $late_pin] getBBox]
            set companion ""
            foreach other [get_pins -of_objects [get_nets $late_net] -filter "direction==input"] {
                set other_iterm [sta::sta_to_db_pin $other]
                if {[get_full_name $other] eq [get_full_name $late_pin] || $other_iterm eq "NULL"} continue
                set other_box [$other_iterm getBBox]
                set distance [expr {abs([$other_box xMin] - [$late_box xMin]) + abs([$other_box yMin] - [$late_box yMin])}]
                if {$companion eq "" || $distance < [lindex $companion 1]} {
                    set companion [list $other $distance]
                }
            }
            if {$companion eq ""} {
                puts "late clock pin left where it was, alone on its leaf: [get_full_name $late_pin]"
                incr late_left
                continue
            }
            lappend group [list [lindex $companion 0] $late_x $late_y]
        }
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            set sum_x [expr {$sum_x + [lindex $entry 1]}]
            set sum_y [expr {$sum_y + [lindex $entry 2]}]
        }
        # The resizer's own insertion keeps the estimates of the changed nets in step with the
        # extracted ones, where edits in the database alone left the repair without a consistent
        # source (EST-0104). It names the buffer and net with a number appended.
        insert_buffer -buffer_cell $eco_leaf_buffer -net $parent_net -load_pins [lmap entry $group {lindex $entry 0}] \
            -load_pins_on_diff_nets \
            -location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]] \
            -buffer_name clkbuf_late -net_name clknet_late
        [[sta::sta_to_db_pin [lindex $group 0 0]] getNet] setSigType CLOCK
        incr late_moved [llength $group]
        incr late_taps
    }
}
puts "late clock pins over $eco_late_target ps: $late_moved on $late_taps leaves of their own, $late_left left where they were"
# The new leaves load the nets above their parents, and the pins left on those nets' other branches
# would come later: each such net's driver takes the strongest clock buffer. With the registers of
# one leaf parent moved onto the net above it in the run of c16c444, the falling-edge registers on a
# sibling branch read 354.8 ps against 350.8 ps or less before.
set eco_strong_buffer BUFx24_ASAP7_75t_SL
set late_upsized 0
foreach parent_name [dict keys $late_groups] {
    set driver [[[[$block findInst $parent_name] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match clkbuf* [$driver_inst getName]] || [[$driver_inst getMaster] getName] eq $eco_strong_buffer} continue
    replace_cell [get_cells [$driver_inst getName]] $eco_strong_buffer
    incr late_upsized
}
puts "drivers above the late leaves made $eco_strong_buffer: $late_upsized"
report_clock_tree "ECO route after the late leaves"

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
