# karnali detailed routing
source flow/common.tcl

# The bound keeps a router that does not converge to a few hours, and it still ends with a count.
set route_iterations 16
set route_seed 7

# Detailed routing is most of the run and nothing else runs beside it, so it takes 14 of the
# machine's 15 cores.
set_thread_count 14

read_design $build/7_1_grt.odb
read_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
step_done setup

# Guides without overflow
# Global routing lets congestion through after five extra passes to keep its repairs quick, and
# left 434 to 515 overflow in way 1's channel. On the tree of 6d5b3cb, a route with up to 30
# passes ended with none after 23, for 6% more wire, so the guides are made again that way.
set route_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.1}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/7_2_route_congestion.rpt -verbose
step_done "global route"

detailed_route -output_drc $build/7_2_route_drc.rpt -droute_end_iter $route_iterations \
    -or_seed $route_seed -verbose 1
step_done "detailed route"

# Antennas left by the router, at most twice
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin $antenna_margin
    legalize $build/7_2_route.odb
    detailed_route -output_drc $build/7_2_route_drc.rpt -droute_end_iter $route_iterations \
        -or_seed $route_seed -verbose 1
    step_done "antenna round $round"
}
check_antennas -report_file $build/7_2_route_antennas.rpt
report_clock_layers "detailed route"

global_connect
write_db $build/7_2_route.odb
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}
