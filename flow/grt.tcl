# karnali global routing, with repair on global-route parasitics and antenna repair
source flow/common.tcl
source flow/vt_swap.tcl

# Adjustments reserve part of each layer's tracks for the detailed router. The vertical layers
# keep more of theirs, because a way's channel carries about 1,000 vertical wires in 26 um.
set route_adjustments {M2 0.45 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.1}
set setup_iterations 1500
set slvt_target 0.265
set slvt_min_slack 250

read_design $build/6_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints $asynchronous_ports
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
step_done setup

# SLVT share
# Synthesis leaves about 29% of the cells in SLVT, over the 28% limit, while most of them have
# hundreds of ps of slack. The cells with the most slack go back to LVT before routing.
estimate_parasitics -placement
swap_slack_vt $slvt_target $slvt_min_slack
# The swapped masters leave the estimator out of step, and repair_design after global routing
# then stops with EST-0104, so the placement parasitics are estimated again.
estimate_parasitics -placement
step_done "SLVT share"

# Clock nets without their non-default rules
# The router dropped these one net at a time and restarted its ten extra iterations after each,
# which did not end at this size. Double spacing on the trunk is not worth that.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# First route
pin_access
# The symbol table's channels still overflow, and each extra iteration takes minutes at this
# size. We allow the congestion through to the detailed router after five and report it here.
if {[catch {global_route -congestion_iterations 5 -allow_congestion \
        -congestion_report_file $build/7_1_grt_congestion.rpt -verbose} message]} {
    write_db $build/7_1_grt.odb
    stage_error "global routing failed: $message"
}
step_done "global route"

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
legalize $build/7_1_grt.odb
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
# As after the tree, setup repair runs without reconvergence pessimism removal and bounded.
sta::set_crpr_enabled 0
repair_timing -setup -skip_last_gasp -max_iterations $setup_iterations -verbose
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin
# Slew once more, since the timing moves load nets that the first pass had met.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
legalize $build/7_1_grt.odb
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_1_grt_congestion_timing.rpt
step_done "timing repair"

# Antennas
repair_antennas -iterations 5 -ratio_margin $antenna_margin
global_route -start_incremental
legalize $build/7_1_grt.odb
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_1_grt_congestion_antenna.rpt
check_antennas
step_done antennas

global_connect
write_db $build/7_1_grt.odb

# Results
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
check_supplies
estimate_parasitics -global_routing
report_clock_tree "global route"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
