# karnali cells by unit, after synthesis or on the final layout
source flow/common.tcl

set stage [expr {[info exists ::env(UNITS_STAGE)] ? $::env(UNITS_STAGE) : "1_synth"}]
read_design $build/$stage.odb
set block [ord::get_db_block]

set hierarchy [netlist_children $build/1_synth.v]
set unit_module {}
foreach child [dict get $hierarchy karnali] {
    lassign $child type name
    if {[dict exists $hierarchy $type]} {
        dict set unit_module $name [module_name $type]
    }
}

proc name_unit {name} {
    set unit [lindex [split $name /] 0]
    return [expr {[dict exists $::unit_module $unit] ? $unit : ""}]
}

# What placed a cell, by its master and name
proc cell_origin {inst} {
    set master [[$inst getMaster] getName]
    set leaf [lindex [split [$inst getName] /] end]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $master]} {
        return tap
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        return fill
    }
    if {[string match TIE* $master]} {
        return tie
    }
    if {[string match clkbuf* $leaf]} {
        return tree
    }
    if {[regexp {^_[0-9]+_$} $leaf] || [string match {*$*} $leaf] || [string match ICG* $master]} {
        return synthesis
    }
    return repair
}

# A cell that the repairs placed at the top level counts with the unit of the nearest load down
# its chain of buffers, or else of its driver. After synthesis, cells count by name only.
proc cell_unit {inst} {
    set unit [name_unit [$inst getName]]
    if {$unit ne "" || $::stage eq "1_synth"} {
        return [expr {$unit eq "" ? "top level" : $unit}]
    }
    set pending [list $inst]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set next {}
        foreach cell $pending {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isOutputSignal]} continue
                    set unit [name_unit [[$load getInst] getName]]
                    if {$unit ne ""} {
                        return $unit
                    }
                    lappend next [$load getInst]
                }
            }
        }
        set pending $next
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            set unit [name_unit [[$driver getInst] getName]]
            if {$unit ne ""} {
                return $unit
            }
        }
    }
    return "top level"
}

set totals {}
foreach inst [$block getInsts] {
    set origin [cell_origin $inst]
    if {$origin eq "fill"} continue
    set master [$inst getMaster]
    set unit [expr {$origin eq "macro" ? "macros" : [cell_unit $inst]}]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set flop [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
    foreach {key value} [list cells 1 flops $flop area $area $origin 1] {
        dict set totals $unit $key [expr {[dict exists $totals $unit $key] ? [dict get $totals $unit $key] + $value : $value}]
    }
}

# Report
set origins {synthesis tie tree repair tap}
set report [open $build/${stage}_units.txt w]
if {$stage eq "1_synth"} {
    puts $report [format "%-14s %-16s %8s %8s %10s" unit module cells flops "area um2"]
} else {
    puts $report [format "%-14s %-16s %8s %8s %10s %10s %6s %6s %7s %6s" unit module cells flops "area um2" \
        synthesis ties tree repair taps]
}
set sums {}
foreach unit [concat [lsort [dict keys $unit_module]] [list "top level" macros]] {
    if {![dict exists $totals $unit]} continue
    set module [expr {[dict exists $unit_module $unit] ? [dict get $unit_module $unit] : ""}]
    set row [dict get $totals $unit]
    set counts {}
    foreach key [concat cells flops area $origins] {
        lappend counts [expr {[dict exists $row $key] ? [dict get $row $key] : 0}]
        if {$unit ne "macros"} {
            dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0) + [lindex $counts end]}]
        }
    }
    lassign $counts cells flops area
    if {$stage eq "1_synth"} {
        puts $report [format "%-14s %-16s %8d %8d %10.1f" $unit $module $cells $flops $area]
    } else {
        puts $report [format "%-14s %-16s %8d %8d %10.1f %10d %6d %6d %7d %6d" $unit $module {*}$counts]
    }
}
set counts [lmap key [concat cells flops area $origins] {dict get $sums $key}]
if {$stage eq "1_synth"} {
    puts $report [format "%-14s %-16s %8d %8d %10.1f" cells "" {*}[lrange $counts 0 2]]
} else {
    puts $report [format "%-14s %-16s %8d %8d %10.1f %10d %6d %6d %7d %6d" cells "" {*}$counts]
}
close $report
puts [exec cat $build/${stage}_units.txt]
