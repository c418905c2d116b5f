# phys_small shift mode, times in ps

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# Only test_mode is held. With scan_en held at 1 as well, the timer drops the clock gate's
# unconditional CLK to GCLK arc, and the gated flops lose their rising edge.
set_case_analysis 1 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk 100 [get_ports {data_in* scan_in[0] scan_in[1]}]
set_input_delay -clock pclk 100 [get_ports scan_in[2]]
set_output_delay -clock clk 100 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock pclk 100 [get_ports {data_out scan_out[2]}]
