# karnali placed database against the floorplan and scan targets
source flow/common.tcl

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/5_place.odb"}]
set netlist $build/1_synth.v
foreach file [list $database $netlist] {
    if {![file readable $file]} {
        stage_error "check-floorplan: $file is missing"
    }
}
if {[catch {read_db $database} message]} {
    stage_error "check-floorplan: $database is unreadable: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getCoreArea] eq "NULL"} {
    stage_error "check-floorplan: $database holds no floorplan"
}
set misses {}
set passed 0
proc judge {ok miss} {
    global misses passed
    if {$ok} {
        incr passed
    } else {
        lappend misses $miss
    }
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
judge [expr {abs($die_aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "die aspect %.3f, not %.2f" $die_aspect $aspect_ratio]
judge [expr {abs($core_aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core aspect %.3f, not %.2f" $core_aspect $aspect_ratio]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $utilization_band low high
judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.3f, outside %.2f to %.2f" $utilization $low $high]
puts [format "  die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $utilization]

# Macros: inside the core, fixed, on the grid, with halos that no cell enters
foreach problem [macro_problems] {
    judge 0 $problem
}
incr passed

# Macro pins face their logic: the tag column and the name columns' channels
proc pin_side {inst} {
    set box [$inst getBBox]
    set total 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        incr total [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr count
    }
    return [expr {$total / $count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}

set name_macros [find_macros $name_macro]
set tag_macros [find_macros $tag_macro]
set east_macros [concat [find_macros $stack_macro] [find_macros $log_macro]]
set ways [llength $tag_macros]
judge [expr {$ways in {3 4} && [llength $name_macros] == 4 * $ways && [llength $east_macros] == 2}] \
    "found [llength $name_macros] name, $ways tag and [llength $east_macros] checker macros"
set columns {}
foreach inst $name_macros {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
judge [expr {[llength $column_x] == $ways}] "the name macros stand in [llength $column_x] columns, not $ways"

# Every column faces east across a channel of its own
if {[llength $column_x] == $ways && $ways > 0} {
    set east_x [tcl::mathfunc::min {*}[lmap inst $east_macros {[$inst getBBox] xMin}]]
    for {set index 0} {$index < $ways} {incr index} {
        foreach inst [dict get $columns [lindex $column_x $index]] {
            judge [expr {[pin_side $inst] eq "east"}] "[$inst getName] in column $index faces [pin_side $inst], not east"
        }
        set pin_edge [[[lindex [dict get $columns [lindex $column_x $index]] 0] getBBox] xMax]
        if {$index + 1 < $ways} {
            set channel [microns [expr {[lindex $column_x [expr {$index + 1}]] - $pin_edge}]]
            judge [expr {$channel >= $channel_width && $channel <= $channel_width + 2.0}] \
                "the channel east of column $index is $channel um, not $channel_width"
        } else {
            set channel [microns [expr {$east_x - $pin_edge}]]
            judge [expr {$channel >= $channel_width}] "the channel east of column $index is $channel um, under $channel_width"
        }
    }
    foreach inst $tag_macros {
        judge [expr {[pin_side $inst] eq "west" && [[$inst getBBox] xMax] <= [lindex $column_x 0]}] \
            "[$inst getName] is not west of the name columns facing west"
    }
    foreach inst $east_macros {
        judge [expr {[pin_side $inst] eq "east" && [[$inst getBBox] xMin] > [lindex $column_x end]}] \
            "[$inst getName] is not in the east band facing east"
    }
}

# Pins by side, clk near the middle of the south edge
set sides {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side north
    }
    set wanted ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    judge [expr {$side eq $wanted}] "port $name is on the $side edge, not $wanted"
    if {$name eq $pin_center} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
        judge [expr {$offset <= 0.05 * [$die dx]}] "$name is [microns $offset] um from the middle of its edge"
    }
}

# Routing layers
set tech [ord::get_db_tech]
set top_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {label layers} [list signal $signal_layers clock $clock_layers] {
    lassign $layers bottom top
    judge [expr {[[$tech findLayer $top] getRoutingLevel] <= $top_layer}] "$label routing reaches $top, above $top_signal_layer"
}
set stored [$block getMaxRoutingLayer]
judge [expr {$stored > 0 && $stored <= $top_layer}] "the database routes signals up to layer $stored, above $top_signal_layer"

# Scan: only the reset synchronizers keep plain flops
set reset_synchronizers [module_instances $netlist $non_scan_module]
set scan_flops 0
set plain {}
set floating {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend floating [$inst getName]/$pin
            }
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![inside_any [$inst getName] $reset_synchronizers]} {
        lappend plain [$inst getName]
    }
}
judge [expr {$scan_flops > 0}] "no scan flops"
judge [expr {![llength $plain]}] "[llength $plain] flops without scan, such as [lrange $plain 0 2]"
judge [expr {![llength $floating]}] "[llength $floating] scan pins unconnected, such as [lrange $floating 0 2]"
puts "  $scan_flops scan flops, reset synchronizers at [join $reset_synchronizers {, }]"

# Chains, traced from each scan_in through SI and QN to its scan_out
# Repair puts buffers at the ports and hold buffers between a flop's QN and the next SI, so the
# trace goes on through buffers. A net that reaches two scan inputs has branched, which is a miss.
source flow/stitch.tcl
set synchronizers [module_instances $netlist kx_sync]

proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $nets
}

set chained 0
foreach {clock ports} $scan_chains {
    set lengths {}
    foreach pair $ports {
        lassign $pair scan_in scan_out
        set net [[$block findBTerm $scan_in] getNet]
        set members {}
        set reached 0
        set sources {}
        while {1} {
            set next {}
            foreach branch [buffered_nets $net] {
                foreach iterm [$branch getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        lappend next [$iterm getInst]
                    }
                }
                if {[lsearch -exact [lmap bterm [$branch getBTerms] {$bterm getName}] $scan_out] >= 0} {
                    set reached 1
                }
            }
            if {[llength $next] > 1} {
                judge 0 "chain $scan_out branches to [llength $next] scan inputs after [llength $members] flops"
                break
            }
            if {$reached || ![llength $next] || [llength $members] > 20000} break
            set next [lindex $next 0]
            lappend members $next
            dict incr sources [clock_source [[$next findITerm CLK] getNet]]
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        judge $reached "$scan_in does not reach $scan_out through SI and QN"
        judge [expr {[dict keys $sources] eq [list $clock]}] "chain $scan_out is clocked from [dict keys $sources], not $clock alone"
        if {[llength $members]} {
            set first [lindex $members 0]
            set last [lindex $members end]
            foreach {end inst} [list first $first last $last] {
                judge [expr {![string match SDFL* [[$inst getMaster] getName]]}] "chain $scan_out has a falling-edge $end flop"
                judge [expr {![inside_any [$inst getName] $synchronizers]}] "chain $scan_out has a synchronizer flop at its $end end"
            }
        }
        lappend lengths [llength $members]
        incr chained [llength $members]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    judge [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "$clock chains of $shortest to $longest flops, not within 10%"
    puts "  $clock chains: [join $lengths {, }] flops"
}
judge [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops are on chains"

if {[llength $misses]} {
    puts "check-floorplan: [llength $misses] misses in $database"
    foreach miss $misses {
        puts "  $miss"
    }
    exit 1
}
puts "check-floorplan: $passed checks passed on $database"
