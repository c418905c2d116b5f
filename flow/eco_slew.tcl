# karnali slew ECO on the routed database: a buffer halfway along each wire that is too long, and
# one beside the weak driver of each long wire on a failing setup path
# The repair rounds' repair_design judges a net's slew on estimates of the wires that it changes,
# and left max-slew misses that the extracted wires show. In the run of 9c49407, after the
# second repair round, three nets of u_symtab driven by BUFx16f or BUFx6f buffers (output slew
# 12 to 46 ps) reached their far loads at 328 to 382 ps at SS, against the limit of 320 ps: the
# wire itself, not the driver, sets the slew there, and no faster flavor mends it.
#
# Each such net gets one buffer placed halfway between its driver and the middle of its loads
# over the limit, which then drives those loads. A miss at a driver's own output, which a faster
# flavor mends, is left to the flavor swaps of the final stage (flow/final_swaps.tcl). Only the
# new buffers move in legalization, and only the nets that they split are routed again. With
# nothing to mend, the database passes through unchanged.
#
# The same stage puts a buffer beside each logic cell on a failing setup path whose extracted net
# has a long wire. In the run of 7195d29 the extractor's slot[73] failed by 28.0 ps after the first
# repair round: a NAND2x2 in the aligner drove 23.2 fF of wire (90.3 ps, and a 121 ps slew that cost
# the next AO32 102.3 ps) and an XNOR2x2 of the hash drove 15.8 fF (60.7 ps, and 55.0 ps in the next
# XNOR). The repairs judged those nets on estimates and left them. A buffer at the driver takes the
# wire, so the weak cell drives one pin.
source flow/common.tcl
source flow/route_retry.tcl

set slew_buffer BUFx6f_ASAP7_75t_L
# Buffers at the drivers of long wires on failing setup paths, and the least wire capacitance in
# fF at SS that counts as long: on the failing paths of 7195d29 after the first repair round the
# logic cells' long wires had 13.1 to 23.2 fF, and the next logic cell's net 11.8 fF.
set wire_buffer BUFx12f_ASAP7_75t_SL
set wire_min 12.0
set wire_paths 100
set wire_rounds 3
set route_iterations 16
set route_seed 7

# Pins over their max-slew limit at either corner, from the checker's own report
proc slew_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set report [utl::redirectStringEnd]
    return [lmap line [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $report] {
        lindex $line 0
    }]
}

proc report_state {label} {
    puts [format "ECO slew %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d pins over the slew limit" \
        $label [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [llength [slew_pins]]]
}

# A net's wire capacitance in fF at SS, by the net's name, from the timer's own report
proc net_wire_cap {net} {
    utl::redirectStringBegin
    report_net -corner slow -digits 3 $net
    set report [utl::redirectStringEnd]
    if {![regexp -line {^\s*Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?\s*$} $report -> low high]} {
        stage_error "no wire capacitance in the report of $net:\n$report"
    }
    return [expr {$high eq "" ? $low : max($low, $high)}]
}

# Nets with a long wire on failing setup paths at SS, each as {net driver}, driven by a logic cell
# (not a buffer, a register or a macro)
proc long_wire_nets {} {
    global wire_min wire_paths
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $wire_paths \
            -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} break
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            set master [get_property [$pin instance] ref_name]
            if {[regexp {^(BUF|HB|DFF|SDF|DHL|DLL|ICG|fakeram)} $master]} continue
            set name [get_full_name [get_nets -of_objects $pin]]
            if {[dict exists $found $name]} continue
            if {[net_wire_cap $name] >= $wire_min} {
                dict set found $name [get_full_name $pin]
            }
        }
    }
    return $found
}

# A pin's location in um
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

read_design $build/7_6_eco_repair.odb
read_libraries
# The buffers' nets are estimated from placement, every other net reads the extracted wires.
estimate_parasitics -placement
read_spef -corner slow $build/7_6_eco_repair.spef
read_spef -corner fast $build/7_6_eco_repair.spef
set ::clock_tree_built 1
read_constraints $func_sdc
# As in the repairs, scan enable and test mode stay free, so that shift paths count too.
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_state before
step_done setup

# Load pins over the limit, by net, where the driver's own output is within it
set far [dict create]
foreach name [slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        puts "ECO slew: $name is left to the final stage's flavor swaps"
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        stage_error "$name is over its slew limit and its net has no single driving cell pin"
    }
    if {[get_property $driver slew_max] > 0.5 * [get_property $pin slew_max]} {
        puts "ECO slew: $name is left to the final stage's flavor swaps ([get_full_name $driver] drives it)"
        continue
    }
    dict lappend far [get_full_name $net] $pin
}

global_route -start_incremental
set block [ord::get_db_block]
set added {}
set changed {}
set count 0
dict for {net_name pins} $far {
    set net [get_nets $net_name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lassign [pin_xy $driver] x0 y0
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
        lassign [pin_xy $pin] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set x [expr {($x0 + $xs / [llength $pins]) / 2.0}]
    set y [expr {($y0 + $ys / [llength $pins]) / 2.0}]
    incr count
    set buffer_name eco_slew_buf$count
    set new_net_name eco_slew_net$count
    insert_buffer -buffer_cell $slew_buffer -net $net_name -load_pins $pins -location [list $x $y] \
        -buffer_name $buffer_name -net_name $new_net_name
    # The new buffer drives the loads now; insert_buffer may append to the names that it is given.
    set new_driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    set inst [expr {[llength $new_driver] == 1 ? [sta::sta_to_db_inst [get_cells -of_objects $new_driver]] : "NULL"}]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slew_buffer} {
        stage_error "insert_buffer left no $slew_buffer in front of [get_full_name [lindex $pins 0]]"
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && $other ni $changed} {
            lappend changed $other
        }
    }
    puts [format "ECO slew: %s at (%.1f, %.1f) um drives %d loads of %s: %s" [$inst getName] $x $y \
        [llength $pins] $net_name [join [lmap pin $pins {get_full_name $pin}] " "]]
}

# A buffer beside the driver of each long wire on a failing setup path, driving all its loads.
# Each round times the design again with the new buffers' nets estimated, so that an endpoint's
# next worst path shows its own long wires. A driver gets one buffer at most.
set wire_count 0
set wire_done [dict create]
for {set round 1} {$round <= $wire_rounds} {incr round} {
    estimate_parasitics -placement
    read_spef -corner slow $build/7_6_eco_repair.spef
    read_spef -corner fast $build/7_6_eco_repair.spef
    set round_count 0
    dict for {net_name driver_name} [long_wire_nets] {
        if {[dict exists $far $net_name] || [dict exists $wire_done $driver_name]} continue
        dict set wire_done $driver_name 1
        set net [get_nets $net_name]
        set pins [get_pins -of_objects $net -filter "direction==input"]
        lassign [pin_xy [get_pins $driver_name]] x y
        incr wire_count
        incr round_count
        insert_buffer -buffer_cell $wire_buffer -net $net_name -load_pins $pins -location [list $x $y] \
            -buffer_name eco_wire_buf$wire_count -net_name eco_wire_net$wire_count
        set new_driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
        set inst [expr {[llength $new_driver] == 1 ? [sta::sta_to_db_inst [get_cells -of_objects $new_driver]] : "NULL"}]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $wire_buffer} {
            stage_error "insert_buffer left no $wire_buffer in front of [get_full_name [lindex $pins 0]]"
        }
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && $other ni $changed} {
                lappend changed $other
            }
        }
        puts [format "ECO wire: %s at (%.1f, %.1f) um takes the wire of %s from %s, %d loads" [$inst getName] \
            $x $y $net_name $driver_name [llength $pins]]
    }
    puts "ECO wire round $round: $round_count buffers"
    if {!$round_count} break
}

estimate_parasitics -placement
read_spef -corner slow $build/7_6_eco_repair.spef
read_spef -corner fast $build/7_6_eco_repair.spef
report_state "after buffers, their nets estimated"
step_done buffers

# Only the new buffers move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $build/7_7_eco_slew.odb
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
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
puts "ECO slew: [llength $added] buffers, [llength $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/7_7_eco_slew_congestion.rpt
step_done "global route"

# The detailed router reads and checks the whole design however few nets have changed, and
# holds about 46 GB, so nothing else can run beside it (as in flow/eco_route.tcl).
if {[llength $changed]} {
    set_thread_count 14
    detailed_route_or_retry -output_drc $build/7_7_eco_slew_drc.rpt \
        -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
    step_done "detailed route"
}
check_antennas -report_file $build/7_7_eco_slew_antennas.rpt
if {[catch {check_placement -verbose} message]} {
    write_db $build/7_7_eco_slew.odb
    stage_error "illegal cell placement: $message"
}
global_connect
write_db $build/7_7_eco_slew.odb
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}

# Timing on the new wires. Extraction re-encodes the routed wires (see flow/eco.tcl), so it runs
# only after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_7_eco_slew.spef
read_spef -corner slow $build/7_7_eco_slew.spef
read_spef -corner fast $build/7_7_eco_slew.spef
step_done extraction
report_state after
report_check_types -max_slew -max_capacitance -violators
