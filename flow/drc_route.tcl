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
set file [open $report]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
        # The report writes names as the database keeps them, brackets escaped.
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            stage_error "the router report names net $name, which the database lacks"
        }
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {$name ni $names} {
            lappend names $name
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
