# karnali placement, with timing repaired at the slow and fast corners
source flow/common.tcl
source flow/stitch.tcl

read_design $build/4_scan.odb
read_libraries
read_constraints $func_sdc
check_constraints $asynchronous_ports
check_supplies
set problems [macro_problems]
if {[llength $problems]} {
    stage_error "illegal macro placement:\n  [join $problems "\n  "]"
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# Tie cells, one for each load
foreach tie $tie_cells {
    repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}

step_done setup

# Global placement
# At 100k cells the timing-driven mode spent over 20 minutes in each of its virtual repairs, and
# the routability-driven one inflated cells for 40 without curing an overflow that sits at the
# macro pin edges. We place for wirelength and leave timing to the repairs below.
global_placement -density $place_density
step_done "global placement"

# Scan chains by location
stitch_scan_chains
step_done "scan stitching"

# Port buffers and electrical repair
# Both commands pass over nets held by case analysis, yet scan_en reaches every flop and
# test_mode every reset. We lift the case analysis here and read the SDC again after, which
# also lets the timer see the new tie cells as constants.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout [lindex [get_lib_pins */[lindex $tie_cells 0]] 0]
read_constraints $func_sdc
legalize $build/5_place.odb
step_done "electrical repair"

# Setup repair at both corners
estimate_parasitics -placement
repair_timing -setup
legalize $build/5_place.odb
optimize_mirroring
global_connect
step_done "timing repair"

write_db $build/5_place.odb

# Legality
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
set problems [macro_problems]
if {[llength $problems]} {
    stage_error "illegal placement:\n  [join $problems "\n  "]"
}
check_constraints $asynchronous_ports
check_supplies

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
