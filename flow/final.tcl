# karnali fill, final views, parasitics and timing
source flow/common.tcl

# The filler placer matches each gap to its neighbours' threshold implant, so every flavor in
# use needs its own fillers (DPL-0050 otherwise).
set fill_cells {}
foreach flavor $kit_vts {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

read_design $build/8_0_final_swaps.odb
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

# Scan enable and test mode stay free, as in the repairs, so that the shift paths count too.
unset_case_analysis [get_ports {scan_en test_mode}]
report_clock_tree "final extraction"
report_clock_layers "final"

# Ten worst paths by unit
proc unit_of {pin} {
    set name [get_full_name $pin]
    return [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "port"}]
}
foreach {delay corner check} {max slow setup min fast hold min slow hold} {
    puts "ten worst $check endpoints at the $corner corner:"
    foreach path_end [lrange [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack] 0 9] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        puts [format "  %7.1f ps  %-12s %-12s %s -> %s" [get_property $path_end slack] [unit_of $start] \
            [unit_of $end] [get_full_name $start] [get_full_name $end]]
    }
}

# Namespace recurrence
# The recurrence runs from the binding registers through the scope's accept back to them. The
# accept also reaches the event and error registers in the same cycle, outside the recurrence.
set accept [get_nets u_check/accept]
set bindings [get_cells -quiet {u_check/u_scope/prefix* u_check/u_scope/uri* u_check/u_scope/depth* u_check/u_scope/valid*}]
if {![llength $bindings]} {
    stage_error "no binding registers in u_check/u_scope"
}
report_checks -path_delay max -corner slow -through $accept -to $bindings -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -through $accept -fields {fanout cap slew} -digits 1
set recurrence [lindex [find_timing_paths -path_delay max -corner slow -through $accept -to $bindings] 0]
puts [format "slack of the namespace recurrence at the slow corner: %.1f ps" [get_property $recurrence slack]]
set through [lindex [find_timing_paths -path_delay max -corner slow -through $accept] 0]
puts [format "slack of every path through the accept at the slow corner: %.1f ps" [get_property $through slack]]
