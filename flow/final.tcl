# karnali fill, final views, parasitics and timing
source flow/common.tcl

# The filler placer matches each gap to its neighbours' threshold implant, so every flavor in
# use needs its own fillers (DPL-0050 otherwise).
set fill_cells {}
foreach flavor $kit_vts {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

read_design $build/7_5_eco_swap.odb
read_libraries

# Fill
filler_placement $fill_cells
global_connect
check_supplies
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
step_done fill

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_power.v
step_done views

# Parasitics and timing at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
read_spef -corner slow $build/8_final.spef
read_spef -corner fast $build/8_final.spef
set ::clock_tree_built 1
read_constraints $func_sdc
step_done extraction

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
