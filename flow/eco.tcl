# karnali timing ECO on the routed database
# Extracts the routed wires and mends what setup and hold still miss on those parasitics at both
# corners by changing threshold-voltage flavors only. The flavors of a cell share footprint and
# pin shapes, so every wire stays as routed and only the GDS changes. With nothing to mend, the
# routed database passes through unchanged.
#
# Repairs that need new cells or new wires are the next stage's (7_4_eco_route, eco_route.tcl),
# which routes the nets that they change incrementally on this stage's database.
source flow/common.tcl
source flow/vt_swap.tcl

# Slack in ps that a path must reach at its own corner, and the least slack that a swap may leave
# on the other check of the cell's pins
set eco_setup_target 0.0
# The hold target is the planned 4 ps margin, which the final extraction must still show.
set eco_hold_target 4.0
set eco_setup_guard 10.0
set eco_hold_guard 3.0
# Setup swaps to SLVT stop below the specification's 28% share.
set eco_slvt_cap 0.278
set eco_paths 400
set eco_passes 6

# Slower and faster flavor of a master: SLVT is the fastest, RVT the slowest.
proc flavor_twin {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavor]} {
        return ""
    }
    set order {SL L R}
    set index [expr {[lsearch $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $base[lindex $order $index]]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Worst slack in ps over a cell's signal pins, of one kind (slack_max or slack_min)
proc cell_slack {inst property} {
    set slack 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Each path as {endpoint {cell ...}}, with the cells that drive its data pins from the endpoint
# back to the startpoint register. The paths are read out at once, since a later timing update frees them.
proc failing_paths {delay target count} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count \
            -endpoint_path_count 1 -slack_max $target] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            # The startpoint's clock pin ends the data part; the clock tree is not changed.
            if {[get_property $pin is_register_clock]} break
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin direction] ne "output"} continue
            lappend cells [get_full_name [$pin instance]]
        }
        lappend paths [list [get_full_name [[$path_end vertex] pin]] $cells]
    }
    return $paths
}

proc endpoint_slack {name property} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return [get_property $pin $property]
}

# One kind of repair: "hold" slows cells on failing hold paths, "setup" speeds up cells on
# failing setup paths, each at whichever corner the path fails. A swap stands only if it helps the
# path's endpoint, leaves the design's worst slack of that kind no worse, and leaves the cell's
# slack of the other kind above its guard (or no worse).
proc vt_repair {kind} {
    global eco_setup_target eco_hold_target eco_setup_guard eco_hold_guard eco_slvt_cap
    global eco_paths eco_passes
    if {$kind eq "hold"} {
        lassign [list min slower slack_min slack_max $eco_hold_target $eco_setup_guard] \
            delay direction own other target guard
    } else {
        lassign [list max faster slack_max slack_min $eco_setup_target $eco_hold_guard] \
            delay direction own other target guard
    }
    set swaps 0
    set tried {}
    set ::eco_swaps($kind) {}
    for {set pass 0} {$pass < $eco_passes} {incr pass} {
        set paths [failing_paths $delay $target $eco_paths]
        if {![llength $paths]} break
        set pass_swaps 0
        foreach path $paths {
            lassign $path endpoint names
            foreach name $names {
                if {[endpoint_slack $endpoint $own] >= $target} break
                set inst [[ord::get_db_block] findInst $name]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                if {[dict exists $tried [$inst getName]]} continue
                dict set tried [$inst getName] 1
                set old_master [$inst getMaster]
                set twin [flavor_twin [$old_master getName] $direction]
                if {$twin eq ""} continue
                if {[string match *_SL [$twin getName]] && ($::eco_slvt + 1.0) / $::eco_cells > $eco_slvt_cap} continue
                set end_before [endpoint_slack $endpoint $own]
                set worst_before [worst_slack -$delay]
                set other_before [cell_slack $inst $other]
                replace_cell [get_cells $name] [lindex [get_lib_cells */[$twin getName]] 0]
                set end_after [endpoint_slack $endpoint $own]
                set worst_after [worst_slack -$delay]
                set other_after [cell_slack $inst $other]
                if {$end_after <= $end_before || $worst_after < $worst_before ||
                    ($other_after < $guard && $other_after < $other_before)} {
                    replace_cell [get_cells $name] [lindex [get_lib_cells */[$old_master getName]] 0]
                    continue
                }
                incr ::eco_slvt [expr {[string match *_SL [$twin getName]] - [string match *_SL [$old_master getName]]}]
                lappend ::eco_swaps($kind) [list $name [$old_master getName]]
                incr swaps
                incr pass_swaps
            }
        }
        puts "ECO $kind pass $pass: [llength $paths] failing endpoints, $pass_swaps swaps"
        if {!$pass_swaps} break
    }
    return $swaps
}

proc report_slack {label} {
    puts [format "ECO %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, SLVT %.2f%%" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [expr {100 * [slvt_share]}]]
}

# Parasitics of the routed wires. Reading them again also times the design afresh, which the
# decision after each kind of repair rests on.
proc annotate {} {
    global build
    # The kit has one set of extraction rules, so both corners read the same SPEF.
    read_spef -corner slow $build/7_3_eco.spef
    read_spef -corner fast $build/7_3_eco.spef
}

# Swaps of one kind are undone as a whole when, timed afresh, they leave the slack that they
# mend no better or the other kind's worst slack worse.
proc keep_or_undo {kind setup_before hold_before} {
    annotate
    set setup_after [worst_slack -max]
    set hold_after [worst_slack -min]
    if {$kind eq "hold"} {
        set helped [expr {$hold_after > $hold_before}]
        set harmed [expr {$setup_after < min($setup_before, 0.0)}]
    } else {
        set helped [expr {$setup_after > $setup_before}]
        set harmed [expr {$hold_after < min($hold_before, 0.0)}]
    }
    if {[llength $::eco_swaps($kind)] && (!$helped || $harmed)} {
        foreach swap [lreverse $::eco_swaps($kind)] {
            lassign $swap name master
            replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        }
        puts "ECO: the [llength $::eco_swaps($kind)] $kind swaps are undone\
            (setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps,\
            hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps)"
        set ::eco_swaps($kind) {}
        annotate
    }
    return [llength $::eco_swaps($kind)]
}

read_design $build/7_2_route.odb
read_libraries
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_3_eco.spef
annotate
set ::clock_tree_built 1
read_constraints $func_sdc
# As in the flow's other repairs, scan enable and test mode stay free, so that shift paths get
# their hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
report_slack "before"
step_done extraction

set eco_cells [core_cell_count]
set eco_slvt [expr {round([slvt_share] * $eco_cells)}]
foreach kind {hold setup} {
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    vt_repair $kind
    set kept($kind) [keep_or_undo $kind $setup_before $hold_before]
    report_slack "after $kind swaps"
    set eco_slvt [expr {round([slvt_share] * $eco_cells)}]
}
puts "ECO: $kept(hold) cells to a slower flavor for hold, $kept(setup) to a faster one for setup"
step_done "flavor swaps"

report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout

# Swaps onto the routed database
# Extraction re-encodes every routed wire and drops the router's patch shapes (RECT), which give
# vias their M2 end cap and mend corner spacing on M2 and M3. The swaps therefore go onto a fresh
# copy of the routed database, and that copy is written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/7_2_route.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set copy [$routed_block findInst [$inst getName]]
    if {[[$copy getMaster] getName] ne $master} {
        $copy swapMaster [$routed findMaster $master]
    }
}
odb::write_db $routed $build/7_3_eco.odb
