# karnali global placement for CI, without timing repair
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

# Tie cells, one for each load
foreach tie $tie_cells {
    repair_tie_fanout [lindex [get_lib_pins */$tie] 0]
}
step_done setup

# Wirelength-driven placement and legalization
# The timing-driven placer's virtual repair takes most of an hour at this size, so CI judges
# the floorplan, constraints and supplies on this placement and leaves repair to make place.
global_placement -density $place_density

# Scan chains by location
stitch_scan_chains
detailed_placement
global_connect
step_done "global placement"

write_db $build/5_global.odb

# Legality, constraints and supplies
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
set problems [macro_problems]
if {[llength $problems]} {
    stage_error "illegal placement:\n  [join $problems "\n  "]"
}
check_constraints $asynchronous_ports
check_supplies

# Timing at the slow corner, before repair
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
