# karnali detailed routing
source flow/common.tcl

# Global routing leaves about 1,200 overflow in one- and two-track excesses over the symbol
# table's channels, with every layer under 35% used, which the detailed router can take up. The
# bound keeps a router that does not converge to about an hour and still ends with a DRC count.
set route_iterations 16
set route_seed 7

# Detailed routing is most of the run and nothing else runs beside it, so it takes 14 of the
# machine's 15 cores.
set_thread_count 14

read_design $build/7_1_grt.odb
read_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
step_done setup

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

global_connect
write_db $build/7_2_route.odb
if {![design_is_routed]} {
    stage_error "the design has unrouted nets"
}
