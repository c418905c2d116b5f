# karnali last flavor swaps on the repaired wires, the first session of the final stage
# The second repair round (7_6_eco_repair) estimates the nets that it changes, and its detailed
# route draws them again, so its extraction can leave setup misses of a few ps. The resizer's
# repair_design also leaves some max-slew misses alone: in the run of 9c49407, AO21x1 drivers of
# eight-load nets in u_event read 389 ps at SS, against the limit of 320 ps, through every
# repair round, on nets with no constrained path through them. A faster flavor has the same
# footprint and pins, so these swaps keep every wire, and the final stage's extraction reads the
# same wires. The session reads 7_7_eco_slew.odb and writes 8_0_final_swaps.odb, which
# flow/final.tcl fills; with nothing to mend, the database passes through unchanged.
source flow/common.tcl
source flow/vt_swap.tcl

# Least hold slack in ps that a swap may leave on the cell's own pins (or no worse than before),
# the planned hold margin below which the design's worst hold may not fall, the SLVT cap under
# the specification's 28% share, and the passes over failing setup endpoints
set final_hold_guard 3.0
set final_hold_floor 4.0
set final_slvt_cap 0.278
set final_setup_passes 4
set final_setup_paths 200

# The faster flavor of a master (RVT to LVT to SLVT), or "" at SLVT
proc faster_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
        return ""
    }
    set next [dict get {R L L SL SL ""} $flavor]
    if {$next eq ""} {
        return ""
    }
    set twin [[ord::get_db] findMaster $base$next]
    return [expr {$twin eq "NULL" ? "" : [$twin getName]}]
}

# Worst hold slack in ps over a cell's output pins
proc cell_hold_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Pins over their max-slew limit at either corner, from the checker's own report
proc slew_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    return [lmap line [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
        lindex $line 0
    }]
}

proc slvt_room {} {
    return [expr {($::final_slvt + 1.0) / $::final_cells <= $::final_slvt_cap}]
}

# One swap to the faster twin, kept only if the test holds afterwards and hold stays inside its
# guard on the cell and its floor in the design
proc try_faster {inst test} {
    set master [get_property $inst ref_name]
    set twin [faster_twin $master]
    if {$twin eq ""} {
        return 0
    }
    if {[string match *_SL $twin] && ![slvt_room]} {
        return 0
    }
    set hold_before [cell_hold_slack $inst]
    set worst_hold_before [worst_slack -min]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set hold_after [cell_hold_slack $inst]
    set worst_hold_after [worst_slack -min]
    if {![uplevel 1 $test] || ($hold_after < $::final_hold_guard && $hold_after < $hold_before) ||
        ($worst_hold_after < $::final_hold_floor && $worst_hold_after < $worst_hold_before)} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        return 0
    }
    if {[string match *_SL $twin]} {
        incr ::final_slvt
    }
    lappend ::final_swapped [list [[sta::sta_to_db_inst $inst] getName] $master $twin]
    return 1
}

# The driver of each pin over its slew limit goes one flavor faster while that lowers the pin's
# slew.
proc slew_swaps {} {
    set swaps 0
    foreach name [slew_pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "final swaps: $name is over its slew limit and is not a cell pin"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "final swaps: $name is over its slew limit and its net has no single driving cell pin"
            continue
        }
        set inst [get_cells -of_objects $driver]
        while {1} {
            set before [get_property $pin slew_max]
            if {![try_faster $inst {expr {[get_property $pin slew_max] < $before}}]} break
            incr swaps
        }
    }
    return $swaps
}

# Parasitics of the final wires, read again for both corners, which also times the design afresh
proc annotate {} {
    global build
    read_spef -corner slow $build/8_0_final_swaps.spef
    read_spef -corner fast $build/8_0_final_swaps.spef
}

# The capturing registers of failing setup endpoints go one flavor faster, since a faster register
# has a shorter setup time. After a register swap the session's incremental timing is not to be
# trusted: in a trial that judged each register at once, the worst setup slack read -833.5 ps
# while the path report read -1.4 ps. So the registers are swapped together, the design is timed
# afresh, and the swaps are undone together unless setup improves and hold stays above its floor.
# On the final layout of 9c49407, slot[73] and slot[78] of the extractor to SLVT took setup from
# -2.6 ps to +0.4 ps in a probe, with hold unchanged.
proc register_swaps {} {
    set names {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $::final_setup_paths \
            -endpoint_path_count 1 -slack_max 0.0] {
        set pin [[$path_end vertex] pin]
        if {![$pin is_top_level_port]} {
            lappend names [get_full_name [$pin instance]]
        }
    }
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    set swapped {}
    foreach name [lsort -unique $names] {
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set twin [faster_twin $master]
        if {$twin eq "" || ([string match *_SL $twin] && ![slvt_room])} continue
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        if {[string match *_SL $twin]} {
            incr ::final_slvt
        }
        lappend swapped [list $name $master $twin]
    }
    if {![llength $swapped]} {
        return 0
    }
    annotate
    set setup_after [worst_slack -max]
    set hold_after [worst_slack -min]
    if {$setup_after <= $setup_before || ($hold_after < $::final_hold_floor && $hold_after < $hold_before)} {
        foreach swap [lreverse $swapped] {
            lassign $swap name master twin
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
            if {[string match *_SL $twin]} {
                incr ::final_slvt -1
            }
        }
        annotate
        puts [format "final swaps: %d registers undone (setup %.1f -> %.1f ps, hold %.1f -> %.1f ps)" \
            [llength $swapped] $setup_before $setup_after $hold_before $hold_after]
        return 0
    }
    foreach swap $swapped {
        lassign $swap name master twin
        lappend ::final_swapped [list [[sta::sta_to_db_inst [get_cells $name]] getName] $master $twin]
    }
    return [llength $swapped]
}

# The cells on each failing setup path go one flavor faster, from the endpoint back, while the
# endpoint still fails, where that helps the endpoint and leaves the design's worst setup slack
# no worse.
proc setup_swaps {} {
    set swaps 0
    set tried [dict create]
    for {set pass 0} {$pass < $::final_setup_passes} {incr pass} {
        set paths {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count $::final_setup_paths \
                -endpoint_path_count 1 -slack_max 0.0] {
            set cells {}
            # From the endpoint back; the startpoint's clock pin ends the data part.
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} break
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
                lappend cells [get_full_name [$pin instance]]
            }
            lappend paths [list [get_full_name [[$path_end vertex] pin]] $cells]
        }
        set pass_swaps 0
        foreach item $paths {
            lassign $item endpoint cells
            set end_pin [get_pins -quiet $endpoint]
            if {$end_pin eq ""} {
                set end_pin [get_ports $endpoint]
            }
            foreach name $cells {
                if {[get_property $end_pin slack_max] >= 0.0} break
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                set inst [get_cells $name]
                if {[string match fakeram* [get_property $inst ref_name]]} continue
                set end_before [get_property $end_pin slack_max]
                set worst_before [worst_slack -max]
                if {[try_faster $inst {expr {[get_property $end_pin slack_max] > $end_before &&
                        [worst_slack -max] >= $worst_before}}]} {
                    incr pass_swaps
                }
            }
        }
        puts "final swaps: setup pass $pass, [llength $paths] failing endpoints, $pass_swaps swaps"
        incr swaps $pass_swaps
        if {!$pass_swaps} break
    }
    return $swaps
}

proc final_state {label} {
    puts [format "final swaps %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d pins over the slew limit, SLVT %.2f%%" \
        $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [llength [slew_pins]] \
        [expr {100.0 * $::final_slvt / $::final_cells}]]
}

read_design $build/7_7_eco_slew.odb
read_libraries
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_0_final_swaps.spef
read_spef -corner slow $build/8_0_final_swaps.spef
read_spef -corner fast $build/8_0_final_swaps.spef
set ::clock_tree_built 1
read_constraints $func_sdc
# As in the repairs, scan enable and test mode stay free, so that shift paths count too.
unset_case_analysis [get_ports {scan_en test_mode}]
set final_cells [core_cell_count]
set final_slvt [expr {round([slvt_share] * $final_cells)}]
set final_swapped {}
final_state before
set slew [slew_swaps]
final_state "after $slew slew swaps"
set registers [register_swaps]
final_state "after $registers register swaps"
set setup [setup_swaps]
final_state "after $setup setup swaps"
foreach swap $final_swapped {
    puts "final swaps: [join $swap { }]"
}
step_done "flavor swaps"

# Swaps onto a fresh copy of the routed database
# Extraction re-encodes every routed wire and drops the router's patch shapes (see flow/eco.tcl),
# so the session's own database is not written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/7_7_eco_slew.odb
set routed_block [[$routed getChip] getBlock]
foreach swap $final_swapped {
    lassign $swap name master twin
    set copy [$routed_block findInst $name]
    $copy swapMaster [$routed findMaster $twin]
}
odb::write_db $routed $build/8_0_final_swaps.odb
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
