# karnali clock tree, then setup and hold repair at both corners
source flow/common.tcl

# Tree settings
# Clock wires are estimated on M5, which the tree mostly uses, rather than at the platform's
# 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_clock_pin clk
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_offset 2.0

read_design $build/5_place.odb
read_libraries
read_constraints $func_sdc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, which reached them well ahead of the
# registers on this kit. We build the register tree alone and hang each macro on it below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $inst [$iterm getNet]
    $iterm disconnect
}
step_done setup

# Register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
    -dont_use_dummy_load
step_done "clock tree"

# Macros on the register tree
# Each macro gets a buffer of its own that hangs from the parent of the nearest leaf buffer,
# so that its clock pin sits at the leaf level beside the registers.
set leaf_parents {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            incr registers
        }
    }
    if {$registers} {
        lassign [$inst getLocation] x y
        lappend leaf_parents [list $x $y [[$inst findITerm A] getNet]]
    }
}
if {![llength $leaf_parents]} {
    stage_error "the clock tree has no leaf buffers named clkbuf*"
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach {inst net} $macro_clocks {
    set pin [[$inst findITerm $macro_clock_pin] getBBox]
    set box [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set buffer_x [expr {[$box xMin] - [dbu $macro_clock_offset] - [$macro_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + [dbu $macro_clock_offset]}]
    }
    set nearest ""
    set best 0
    foreach leaf $leaf_parents {
        lassign $leaf x y parent
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $parent
            set best $distance
        }
    }
    set name [$inst getName]_clock
    set buffer [odb::dbInst_create $block $macro_buffer_master [regsub -all {[/\[\]]} $name _]]
    set output [odb::dbNet_create $block [$buffer getName]]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $output
    [$inst findITerm $macro_clock_pin] connect $output
    $output setSigType CLOCK
}
global_connect
legalize $build/6_cts.odb
step_done "macro clocks"

# Port budgets against the built tree
# The SDC counts port delays from the mean clock arrival, so it is read again now. Scan enable
# and test mode stay free in the flow, so that the shift paths get their hold repair too.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done "constraints after the tree"

# Setup, then hold
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
legalize $build/6_cts.odb
step_done "timing repair"

write_db $build/6_cts.odb

# Legality and results
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
check_supplies
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
