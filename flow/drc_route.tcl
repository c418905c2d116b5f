# karnali: the nets that the repair ECO's detailed route left in violation, routed again
# The detailed router repairs a marker only where it routes, and a marker that it keeps through its
# last passes stays in the layout. In the run of c16c444 the routing stage and the repair stage each
# ended on the same M3 spacing marker between u_symtab/name_rdata[1708] and a VDD shape. Each
# signal net that the repair stage's report names loses its wires and is routed again from a new
# global route, with every other wire kept; with no marker the database passes through unchanged.
# The flavor-swap stage (flow/eco_swap.sh) runs this on its own result, ahead of fill.
source flow/common.tcl
source flow/route_retry.tcl

set route_iterations 16
set route_seed 7
set database $::env(DRC_ROUTE_ODB)
set report $::env(DRC_ROUTE_REPORT)

read_design $database
set block [ord::get_db_block]
if {![file exists $report]} {
    stage_error "no router report $report"
}
set names {}
set supply_markers {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        set signal {}
        set supply 0
        foreach source [regexp -all -inline {net:\S+} $line] {
            # The report writes names as the database keeps them, brackets escaped.
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                stage_error "the router report names net $name, which the database lacks"
            }
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
                set supply 1
                continue
            }
            lappend signal $net
            if {$name ni $names} {
                lappend names $name
            }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$supply} {
            lappend supply_markers [list $signal [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
}
close $file
foreach net [access_pin_nets] {
    if {[$net getName] ni $names} {
        lappend names [$net getName]
    }
}
puts "DRC route: [llength $names] signal nets in $report or on pins without an access point: $names"
if {![llength $names]} {
    exit
}

read_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# A marker between a signal wire and a supply shape can hold through every pass when a pin sits
# beside a strap's via stack, as on u_symtab/_12415_ in the run of cd25026, where rerouting the
# net alone kept it. The cells of such a net within a micron of the marker go to the nearest gap
# at least ten sites away, in their row or one of the ten rows on either side, and all of their
# nets are routed again. The legalizer
# put such a cell straight back into the place that it had left, so we pick the gap ourselves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDefUnits]

proc row_gap {inst away} {
    global site_width dbu
    set block [ord::get_db_block]
    lassign [$inst getLocation] left bottom
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {20 * $dbu}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $bottom) <= 10 * $height} {
            lappend rows [list [expr {abs([$box yMin] - $bottom)}] $row]
        }
    }
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        if {[[$other getMaster] isBlock]} {
            lassign [halo_box $other] x0 y0 x1 y1
        } else {
            set box [$other getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        if {$y1 <= $bottom - 11 * $height || $y0 >= $bottom + 12 * $height ||
            $x1 < $left - $reach || $x0 > $left + $width + $reach} continue
        lappend taken [list $x0 $y0 $x1 $y1]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        set row [lindex $entry 1]
        set row_box [$row getBBox]
        set y [$row_box yMin]
        lassign [$row getOrigin] origin
        for {set step 10} {$step * $site_width <= $reach} {incr step} {
            set cost [expr {$step * $site_width + abs($y - $bottom)}]
            if {$best ne "" && $cost >= [lindex $best 0]} break
            foreach sign [list $away [expr {-$away}]] {
                set x [expr {$left + $sign * $step * $site_width}]
                set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                set free 1
                foreach box $taken {
                    lassign $box x0 y0 x1 y1
                    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $cost $x $y [$row getOrient]]
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        stage_error "no free place within 20 um and ten rows of [$inst getName]"
    }
    return [lrange $best 1 3]
}

set moved {}
foreach marker $supply_markers {
    lassign $marker nets x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
            set box [$inst getBBox]
            if {[$box xMin] - $dbu > $x || [$box xMax] + $dbu < $x || [$box yMin] - $dbu > $y || [$box yMax] + $dbu < $y} continue
            set away [expr {([$box xMin] + [$box xMax]) / 2 < $x ? -1 : 1}]
            lassign [$inst getLocation] left bottom
            lassign [row_gap $inst $away] new_left new_bottom orient
            $inst setOrient $orient
            $inst setLocation $new_left $new_bottom
            lappend moved $inst
            puts "DRC route: [$inst getName] moved from ([expr {double($left) / $dbu}], [expr {double($bottom) / $dbu}]) to ([expr {double($new_left) / $dbu}], [expr {double($new_bottom) / $dbu}])"
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND} && ![$other_net isSpecial] &&
                    [$other_net getName] ni $names} {
                    lappend names [$other_net getName]
                }
            }
        }
    }
}
if {[llength $moved] && [catch {check_placement} message]} {
    write_db $database
    stage_error "illegal placement after the moves: $message"
}
foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
step_done "global route"

# The router reads and checks the whole design however few nets have changed (about 45 GB in
# the repair stage), so nothing else may run beside it.
set_thread_count 14
set drc_report [file rootname $database]_drc.rpt
# A stop on a pin without an access point (DRT-1231) starts this script again from the unchanged
# database (flow/route_attempts.sh), with that pin's net routed anew too.
detailed_route_or_retry -output_drc $drc_report -droute_end_iter $route_iterations \
    -or_seed $route_seed -verbose 1
step_done "detailed route"
set markers 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
        incr markers
    }
}
close $file
puts "DRC route: $markers router markers left"
if {$markers} {
    write_db $database
    stage_error "the detailed router left $markers markers ($drc_report)"
}
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}
write_db $database
