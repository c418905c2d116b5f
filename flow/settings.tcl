# karnali flow settings, by stage

# Machine
set flow_threads 6

# Libraries
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_vts {L R SL}
set kit_rams {fakeram7_64x256 fakeram7_256x32 fakeram7_64x28}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# Floorplan
set site_name asap7sc7p5t
set target_utilization 0.52
set utilization_band {0.48 0.56}
set aspect_ratio 1.3
# The specification's die area limit (um2)
set die_area_max 74650
# Clock tree and timing repair have added 8 to 24% to the scan netlist on this kit;
# we size the core for 16% and check the result at placement.
set repair_growth 1.16
set core_margin_rows 11
set macro_halo 1.0
set channel_width 28.0
set west_band_min 58.0
set east_band_min 48.0
set west_units {u_ingress u_classify u_extract}
set east_units {u_check u_event}
set south_band_min 8.0
set row_gap 5.0
set street_min 18.0
set tap_distance 25

# Macros by master and instance path
set name_macro {fakeram7_64x256 *u_symtab*name*}
set tag_macro {fakeram7_256x32 *u_symtab*tag*}
set stack_macro {fakeram7_256x32 *u_check*}
set log_macro {fakeram7_64x28 *u_check*}

# Pins
set pin_sides {
    west {s_axis_*}
    east {m_axis_*}
    south {scan_in* scan_en test_mode rst_n clk pclk presetn apb_* irq scan_out*}
}
set pin_center clk
set pin_layers {west M4 east M4 south M5}
set pin_length 0.2

# Scan
set scan_enable_port scan_en
set scan_twins {
    DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set non_scan_module kx_reset_sync

# Constraints
set func_sdc constraints/karnali_func.sdc
set asynchronous_ports {rst_n presetn}

# Routing
set signal_layers {M2 M7}
# The clock nets above the leaves take M6 and M7, whose resistance is about 12 ohm/um against
# 20 on M4 and M5. Global routing keeps the leaves on the signal layers.
set clock_layers {M6 M7}
set top_signal_layer M7

# Placement
# At 0.60 the placer packed each way's compare logic at its column's middle, and global routing
# overflowed there. On the run of c18d03a's netlist, with the trunk of 5e9ffa2 and the same
# global route after the tree, 0.45 gave 167 overflow against 1,167 and -250.7 ps of setup at
# global-route parasitics against -361.9 ps, for -4.1 ps against +7.6 ps after the tree's repair.
set place_density 0.45
# Sites and rows a cell may move when legalized: wide enough to leave a macro's halo box
set legal_displacement {1500 300}
set routing_adjustment 0.25

# Scan chains by clock, as {scan_in scan_out} pairs
set scan_chains {
    clk {
        {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}
        {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}
        {scan_in[6] scan_out[6]}
    }
    pclk {
        {scan_in[7] scan_out[7]}
    }
}
set scan_strip 10.0


# Repair after the tree, in ps and as the antenna ratio's percent margin
set hold_margin 10
set antenna_margin 30

# Electrical repair aims this far (percent) inside the Liberty slew and capacitance limits. In
# the run of a1508e2 the flow's repairs met the slew limit on global-route parasitics, yet the
# extracted routed wires put 759 pins over it at the slow corner.
set repair_slew_margin 20
set repair_cap_margin 10
