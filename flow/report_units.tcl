# karnali cells by unit after synthesis
source flow/common.tcl

read_design $build/1_synth.odb
set block [ord::get_db_block]

set hierarchy [netlist_children $build/1_synth.v]
set unit_module {}
foreach child [dict get $hierarchy karnali] {
    lassign $child type name
    if {[dict exists $hierarchy $type]} {
        dict set unit_module $name [module_name $type]
    }
}

set totals {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set unit macros
    } else {
        set unit [lindex [split [$inst getName] /] 0]
        if {![dict exists $unit_module $unit]} {
            set unit "top level"
        }
    }
    set flop [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
    foreach {key value} [list cells 1 flops $flop area $area] {
        dict set totals $unit $key [expr {[dict exists $totals $unit $key] ? [dict get $totals $unit $key] + $value : $value}]
    }
}

set report [open $build/1_synth_units.txt w]
set line [format "%-14s %-16s %8s %8s %10s" unit module cells flops "area um2"]
puts $report $line
set all_cells 0
set all_flops 0
set all_area 0.0
foreach unit [concat [lsort [dict keys $unit_module]] [list "top level" macros]] {
    if {![dict exists $totals $unit]} continue
    set module [expr {[dict exists $unit_module $unit] ? [dict get $unit_module $unit] : ""}]
    dict with totals $unit {
        puts $report [format "%-14s %-16s %8d %8d %10.1f" $unit $module $cells $flops $area]
        if {$unit ne "macros"} {
            incr all_cells $cells
            incr all_flops $flops
            set all_area [expr {$all_area + $area}]
        }
    }
}
puts $report [format "%-14s %-16s %8d %8d %10.1f" "cells" "" $all_cells $all_flops $all_area]
close $report
puts [exec cat $build/1_synth_units.txt]
