# karnali ECO revision: detailed route with the clock nets above the leaves held
source flow/common.tcl
source flow/route_retry.tcl

set route_iterations 16
set route_seed 7

# The detailed router also moves the wires of nets that it was not asked to route, clock trunks
# among them, and neither a FIXED wire nor dont_touch keeps them. A special net's wires are
# obstacles that it leaves alone, so the trunks become special for the route. This runs on a
# database read from DEF: made from the .odb, the session crashed.
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach ram $kit_rams {
    read_lef $kit_dir/lef/$ram.lef
}
read_def $build/8_1_revision.def

# The held clock nets below become special, and the router stops on a special net's guides
# (DRT-0218, guide not connected to design), so their guides stay out of the ones it reads.
set held [upper_clock_nets]
set held_names [dict create]
foreach net $held {
    dict set held_names [$net getName] 1
}
set guides_in [open $build/8_1_revision.guide]
set guides_out [open $build/8_2_revision_route.guide w]
set keep 1
set inside 0
set dropped 0
while {[gets $guides_in line] >= 0} {
    if {$line eq "("} {
        set inside 1
    } elseif {$line eq ")"} {
        set inside 0
    } elseif {!$inside} {
        set keep [expr {![dict exists $held_names $line]}]
        incr dropped [expr {!$keep}]
    }
    if {$keep} {
        puts $guides_out $line
    }
}
close $guides_in
close $guides_out
puts "ECO revision: guides of $dropped held clock nets left out"
read_guides $build/8_2_revision_route.guide
# Nets of pins on which an earlier attempt stopped without an access point (DRT-1231) lose their
# wires and are routed again from their guides.
foreach net [access_pin_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_clock_layers "ECO revision before detailed route"
step_done setup

# Wires before the route, to count the nets that it routes again
proc wire_print {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "" : "[$wire count] [$wire length]"}]
}
set prints [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        dict set prints [$net getName] [wire_print $net]
    }
}

# Held clock nets
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $held {
    set special [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    $net setSpecial
}
puts "ECO revision: [llength $held] clock nets above the leaves held"

# The router reads and checks the whole design however few nets have changed, and peaked at
# about 46 GB in the base's repair stage, so nothing else may run beside it.
# A stop on a pin without an access point starts this script again (flow/route_attempts.sh).
set_thread_count 14
detailed_route_or_retry -output_drc $build/8_2_revision_route_drc.rpt \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
step_done "detailed route"

foreach net $held {
    $net destroySWires
    $net clearSpecial
}
report_clock_layers "ECO revision after detailed route"
set rerouted 0
dict for {name print} $prints {
    if {[wire_print [[ord::get_db_block] findNet $name]] ne $print} {
        incr rerouted
    }
}
puts "ECO revision: $rerouted nets routed again"
check_antennas -report_file $build/8_2_revision_route_antennas.rpt
if {[catch {check_placement -verbose} message]} {
    write_db $build/8_2_revision_route.odb
    stage_error "illegal cell placement: $message"
}
write_db $build/8_2_revision_route.odb
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}
