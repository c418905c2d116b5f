# karnali: the nets that the repair ECO's detailed route left in violation, routed again
# The detailed router repairs a marker only where it routes, and a marker that it keeps through its
# last passes stays in the layout. In the run of c16c444 the routing stage and the repair stage each
# ended on the same M3 spacing marker between u_symtab/name_rdata[1708] and a VDD shape. Each
# signal net that the repair stage's report names loses its wires and is routed again from a new
# global route, with every other wire kept; with no marker the database passes through unchanged.
# The flavor-swap stage (flow/eco_swap.sh) runs this on its own result, ahead of fill.
# A marker against a supply shape that outlives every routing pass sits at a pin that the router
# cannot reach clear of the grid (in the run of cd25026, A1 of u_symtab/_12415_ under a VDD via
# stack). We mirror the cell with the nearest pin in its own sites, which puts that pin on the
# cell's other side, and route all its nets again with the rest.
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
set flip_reach 1.0
set names {}
# Each marker's signal nets, whether a supply net is among its sources, and its box in microns
set markers {}
set marker_nets {}
set marker_supply 0
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^violation type:} $line]} {
        set marker_nets {}
        set marker_supply 0
        continue
    }
    if {[regexp {^\s*bbox = } $line]} {
        if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line \
                  -> x0 y0 x1 y1]} {
            stage_error "unparsed box in $report: $line"
        }
        lappend markers [list $marker_nets $marker_supply [list $x0 $y0 $x1 $y1]]
        continue
    }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
        # The report writes names as the database keeps them, brackets escaped.
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_error "the router report names net $name, which the database lacks"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            set marker_supply 1
            continue
        }
        lappend marker_nets $name
        if {$name ni $names} {
            lappend names $name
        }
    }
}
close $file

# Distance in microns from a box to the box of an instance pin's shapes
proc pin_distance {iterm box} {
    lassign $box x0 y0 x1 y1
    set pin_box [$iterm getBBox]
    set dx [expr {max(0.0, max([microns [$pin_box xMin]] - $x1, $x0 - [microns [$pin_box xMax]]))}]
    set dy [expr {max(0.0, max([microns [$pin_box yMin]] - $y1, $y0 - [microns [$pin_box yMax]]))}]
    return [expr {hypot($dx, $dy)}]
}

# The cells to mirror: for each supply marker, the cell with the nearest pin of its signal nets
set flips {}
foreach marker $markers {
    lassign $marker marker_nets marker_supply box
    if {!$marker_supply || ![llength $marker_nets]} continue
    set nearest ""
    set nearest_distance ""
    foreach name $marker_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            set distance [pin_distance $iterm $box]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest [$iterm getInst]
                set nearest_distance $distance
            }
        }
    }
    if {$nearest eq "" || $nearest_distance > $flip_reach} {
        puts "DRC route: supply marker at $box has no pin of [join $marker_nets ,] within $flip_reach um"
        continue
    }
    if {[[$nearest getMaster] getType] ne "CORE" || [$nearest getPlacementStatus] eq "FIRM"} {
        puts "DRC route: [$nearest getName] beside the supply marker at $box is no movable core cell"
        continue
    }
    if {$nearest ni $flips} {
        lappend flips $nearest
    }
}
set mirrored {R0 MY MY R0 MX R180 R180 MX}
foreach inst $flips {
    set before [$inst getBBox]
    set llx [$before xMin]
    set lly [$before yMin]
    set orient [$inst getOrient]
    if {![dict exists $mirrored $orient]} {
        stage_error "[$inst getName] has orientation $orient, which has no mirror in its row"
    }
    $inst setOrient [dict get $mirrored $orient]
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $llx - [$after xMin]}] [expr {$y + $lly - [$after yMin]}]
    set after [$inst getBBox]
    if {[$after xMin] != $llx || [$after yMin] != $lly} {
        stage_error "[$inst getName] left its sites when mirrored"
    }
    puts "DRC route: [$inst getName] ([[$inst getMaster] getName]) mirrored from $orient to [$inst getOrient] in place"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getName] ni $names} {
            lappend names [$net getName]
        }
    }
}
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
