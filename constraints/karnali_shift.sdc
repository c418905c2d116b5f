# karnali scan shift mode, times in ps and loads in fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test ports
# Shift holds the scan enable and the test bypasses on.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakerams come with a typical view only, so they get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Streams and the seven core chains
set core_inputs [concat [get_ports {s_axis_* m_axis_*} -filter "direction == input"] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [concat [get_ports {s_axis_* m_axis_*} -filter "direction == output"] \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB, interrupt and the APB chain
set apb_inputs [get_ports {apb_* scan_in[7]} -filter "direction == input"]
set apb_outputs [get_ports {apb_* irq scan_out[7]} -filter "direction == output"]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Clock domain crossings, only in the APB block's handshake synchronizers
# Held data and request toggles from clk reach the pclk side within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Acknowledge toggles and held status from pclk reach the clk side within one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, so each direction drops its hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the pclk to clk direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# Shift holds both resets released: the tester drives rst_n and presetn high from before the
# first shift edge to after the last, as tb/scan_shift_tb.sv does. In test mode each pin drives
# its reset directly, so without this the func mode's reset budgets would time rst_n through the
# bypass to s_axis_tready and m_axis_tvalid against the 5 ns output budgets above (-4.3 ns in the
# run of a1508e2), a path that cannot toggle while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]
