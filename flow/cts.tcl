# karnali clock tree, then setup and hold repair at both corners
source flow/common.tcl

# Tree settings
# The tree is built with its wires at M5's values rather than the platform's 51 ohm/um.
set clock_wire_layer M5
# SLVT buffers took about 50 ps off the insertion of an LVT tree at the slow corner, for a few
# hundred cells of the SLVT share.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
# Without the builder's obstruction avoidance, on the placement of an earlier run, the register
# clock skew at the slow corner fell from 91.0 to 61.1 ps and the insertion from 400.2 to
# 392.7 ps (placement parasitics). Buffers that land on a macro are legalized out of it.
set clock_tree_options {-no_obstruction_aware}
set macro_clock_pin clk
set setup_iterations 1500
set clock_port clk
set clock_port_buffer BUFx24_ASAP7_75t_SL
# A buffer in series with the next clock buffer closer than this (um) is taken out.
set clock_series_distance 50
# A leaf's parent buffer gets a copy of itself for its loads farther than this (um).
set clock_clone_distance 30
set clock_gate_flavor SL

# Clock wires above the leaves
# These nets are routed on M6 and M7. The extraction gives each straight wire one resistor with
# all of its capacitance at one end, so a long clock wire costs about its whole resistance times
# its capacitance, where the placement estimate spreads the capacitance along the wire. We
# estimate them at the mean of M6 and M7 with 1.5 times the resistance. On the final layout of
# the run of 6179628, with every net estimated from placement and these nets so, the latest sink
# came to 324.8 ps, the earliest to 272.2 ps and the spread to 52.6 ps at the slow corner,
# against 322.0, 268.5 and 53.5 ps extracted. At 1.0 and 2.0 times the resistance the latest sink
# came to 303.1 and 348.8 ps (the other nets extracted). The leaves' estimate moved it by
# under 0.2 ps between M2 and M5 values.
set clock_upper_rc {0.0183 0.1616}

proc estimate_clock_tree {} {
    global clock_upper_rc clock_wire_layer
    estimate_parasitics -placement
    set_wire_rc -clock -resistance [lindex $clock_upper_rc 0] -capacitance [lindex $clock_upper_rc 1]
    foreach net [upper_clock_nets] {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    set_wire_rc -clock -layer $clock_wire_layer
    sta::delays_invalid
}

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
# Clock gates in the tree's flavor
# Synthesis gives the clock gates the flops' LVT. On the ECO run's database (e128cb2) at the slow
# corner, with placement estimates, the front clock gate in SLVT brought the latest sink behind it
# from 344.4 to 340.3 ps.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        $inst swapMaster [[ord::get_db] findMaster $base$clock_gate_flavor]
    }
}
step_done setup

# Register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets \
    -dont_use_dummy_load {*}$clock_tree_options
step_done "clock tree"

# Clock roots
# The net at the top of a buffer's branch: the port's net, or the output of the clock gate above it.
proc clock_root {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$net getName]
        }
    }
}

# Leaf buffers, those driving register clock pins, by root
proc clock_leaves {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set loads 0
        set buffers 0
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match clkbuf* [[$iterm getInst] getName]]} {
                incr buffers
            } else {
                incr loads
            }
        }
        if {$loads && !$buffers} {
            lassign [$inst getLocation] x y
            dict lappend leaves [clock_root $inst] [list $x $y $inst]
        }
    }
    return $leaves
}

proc nearest_leaf {leaves x y} {
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y inst
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    return $nearest
}

# Registers on branch nets
# The builder leaves a few registers on a net that also drives buffers of the next level, where
# the wire spans a whole branch. In the run of a1508e2 such a register had a clock slew of
# 144.6 ps at the typical corner. Each moves to the nearest leaf of its own root.
set leaves [clock_leaves $block]
set moved {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers {}
    set buffers 0
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkbuf* [$load getName]]} {
            incr buffers
        } elseif {![string match ICG* [[$load getMaster] getName]]} {
            lappend registers $iterm
        }
    }
    if {!$buffers || ![llength $registers]} continue
    set root [clock_root $inst]
    if {![dict exists $leaves $root]} continue
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set leaf [nearest_leaf [dict get $leaves $root] $x $y]
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
        lappend moved [[$iterm getInst] getName]
    }
}
puts "registers moved from branch nets to leaves: [llength $moved]"

# Macros on the register tree
# Each macro gets a buffer of its own at its clock pin, driven by the net above the nearest leaf.
# Hung on a leaf itself, the 25 fF pin and the wire to it made the macros the latest sinks
# (422.4 ps at the slow corner in the run of a1508e2, against a mean of 345.2 ps). Leaves behind
# a clock gate are left out, since the macros are clocked from the ungated tree.
proc behind_clock_gate {inst} {
    while {1} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
}
set count 0
foreach {inst net} $macro_clocks {
    set ungated {}
    if {[dict exists $leaves [$net getName]]} {
        foreach leaf [dict get $leaves [$net getName]] {
            if {![behind_clock_gate [lindex $leaf 2]]} {
                lappend ungated $leaf
            }
        }
    }
    if {![llength $ungated]} {
        stage_error "no ungated leaf of [$net getName] for [$inst getName]"
    }
    set pin [[$inst findITerm $macro_clock_pin] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set leaf [nearest_leaf $ungated $pin_x $pin_y]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set output [odb::dbNet_create $block clknet_macro_$count]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    [$inst findITerm $macro_clock_pin] connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
}

# Trunk
# The builder leaves a buffer in series with the next at both roots (the split between the
# register tree and the front clock gate's branch), and the port's driver alone pulls the wire
# from the south edge to the centre. On this run's placement, taking out each clock buffer whose
# only load is another clock buffer close by, and putting a strong buffer at the port, brought
# the latest sink from 400.9 to 372.0 ps and the mean from 354.3 to 322.6 ps at the slow corner
# (placement parasitics). The builder also gives each of the four second-level branches a lone
# buffer about 45 um ahead of its branch point. On the placement of c16c444's netlist, with the
# clock wires estimated as below, taking those out as well brought the latest sink from 346.8
# to 334.5 ps and the median from 316.7 to 308.6 ps.
set series {}
set limit [expr {$clock_series_distance * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set next [[lindex $loads 0] getInst]
    if {![string match clkbuf* [$next getName]]} continue
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    if {abs($x0 - $x1) + abs($y0 - $y1) <= $limit} {
        lappend series [$inst getName]
    }
}
puts "clock buffers in series taken out: [join $series {, }]"
if {[llength $series]} {
    remove_buffers {*}$series
}
# Balancing delay
# The builder holds the register tree back by a delay buffer in the trunk, so that it arrives with
# the front clock gate's branch. On the ECO run's database (e128cb2) at the slow corner, with
# placement estimates, taking it out brought the latest sink from 371.2 to 349.7 ps, while the
# skew stayed at 65.6 ps: the insertion limit binds first. On the fifth run's placement, with the
# clock gate in SLVT, the builder put in no such buffer.
set delays {}
foreach inst [$block getInsts] {
    if {[string match delaybuf* [$inst getName]]} {
        lappend delays [$inst getName]
    }
}
puts "balancing delay buffers taken out: [join $delays {, }]"
if {[llength $delays]} {
    remove_buffers {*}$delays
}
# The port buffer stands at the port, moved into the core.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
insert_buffer -buffer_cell $clock_port_buffer -net $clock_port -location [list $port_x $port_y] \
    -buffer_name clkbuf_port -net_name clknet_port

# Leaf parents with far loads
# The builder puts a leaf's parent at the branch point, and some parents reach leaves 50 um away:
# on the ECO run's database, clkbuf_6_5_0_clk_regs gave its far leaves a wire delay of 34 ps and
# an input slew of 106 ps at the slow corner. Such a parent gets a copy of itself, on the same
# input net, at the centroid of its loads beyond the clone distance, and those loads move to the
# copy. On that database (placement estimates, without the balancing delay) this brought the
# latest falling-edge register from 349.7 to 343.6 ps.
set clone_limit [expr {$clock_clone_distance * $micron}]
set clones 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set leaves 0
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf_leaf* [[$iterm getInst] getName]]} {
            incr leaves
        }
    }
    if {!$leaves} continue
    lassign [$inst getLocation] x0 y0
    set far {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $x0) + abs($y - $y0) > $clone_limit} {
            lappend far $iterm
        }
    }
    if {[llength $far] < 2} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_clone_$clones]
    set clone_net [odb::dbNet_create $block clknet_clone_$clones]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $clone setPlacementStatus PLACED
    incr clones
}
puts "leaf parents copied for far loads: $clones"

# The copies are legalized before the edges are timed: the legalizer moved one by 18 um.
legalize $build/6_cts.odb

# Falling-edge registers on early leaves
# The builder balances the rising edge. The falling edge trails it by a few ps through each
# buffer, 27 ps at the leaves at the slow corner, so the falling-edge registers (the macros'
# input registers) were the latest sinks: 375.9 ps in the ECO run (e128cb2, extracted), and
# 354.4 ps with placement estimates on the fifth run's placement with this stage's other changes.
# Each falling-edge register whose falling edge arrives later than the target moves to the leaf of
# its own root (so behind the same clock gate, if any) within the search distance whose falling
# edge, plus a wire cost for the distance, comes first, among leaves with room whose edge so
# counted comes a margin ahead of the target. Moves add load and wire, so the edges are timed again
# and the registers still late move again. When no register over the target can move, those left
# get leaves of their own (below), and the passes go on. On the fifth run's placement, with
# placement estimates at the slow corner, the latest falling edge went from 354.4 to 340.0 ps, the
# latest sink of all was a macro at 341.8 ps, and the skew was 55.9 ps.
set fall_target 335.0
set fall_search 40
set fall_wire_cost 0.3
set fall_leaf_room 24
set fall_leaf_margin 10.0
set fall_passes 6
set_propagated_clock [all_clocks]
set fall_moves 0
set fall_left {}
set fall_taps 0
set fall_tapped 0
set search [expr {$fall_search * $micron}]
for {set pass 1} {$pass <= $fall_passes} {incr pass} {
    estimate_clock_tree
    set leaves [clock_leaves $block]
    set room {}
    dict for {root list} $leaves {
        set candidates {}
        foreach leaf $list {
            lassign $leaf x y inst
            if {![string match clkbuf_leaf* [$inst getName]]} continue
            set loads 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            dict set room [$inst getName] [expr {$fall_leaf_room - $loads}]
            lappend candidates [list $x $y $inst [get_property [sta::find_pin [$inst getName]/Y] arrival_max_fall]]
        }
        dict set leaves $root $candidates
    }
    set moves 0
    set fall_groups {}
    foreach clock [all_clocks] {
        set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
        foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^S?DFFL|^SDFL} [get_property $cell ref_name]]} continue
            set latency [expr {[get_property $pin arrival_max_fall] - $fall_time}]
            if {$latency <= $fall_target} continue
            set inst [sta::sta_to_db_inst $cell]
            set iterm [$inst findITerm CLK]
            set leaf [[[$iterm getNet] getFirstOutput] getInst]
            set root [clock_root $leaf]
            if {![dict exists $leaves $root]} {
                lappend fall_left [get_full_name $pin]
                continue
            }
            lassign [$inst getLocation] x y
            set best ""
            set best_cost [expr {$fall_time + $fall_target - $fall_leaf_margin}]
            foreach candidate [dict get $leaves $root] {
                lassign $candidate leaf_x leaf_y candidate_inst candidate_fall
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance > $search || [dict get $room [$candidate_inst getName]] <= 0} continue
                set cost [expr {$candidate_fall + $fall_wire_cost * $distance / double($micron)}]
                if {$cost < $best_cost} {
                    set best $candidate_inst
                    set best_cost $cost
                }
            }
            if {$best eq ""} {
                dict lappend fall_groups [$leaf getName] [get_full_name $pin]
                continue
            }
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            dict incr room [$best getName] -1
            dict incr room [$leaf getName]
            incr moves
        }
    }
    puts "falling-edge registers, pass $pass: [expr {$moves + [llength [concat {*}[dict values $fall_groups]]]}] over the target, $moves moved to earlier leaves"
    incr fall_moves $moves
    if {$moves} continue
    if {![dict size $fall_groups] || $pass == $fall_passes} break
    # Those left, whose leaves nearby are all late, get a leaf of their own beside their leaf's
    # parent, on the parent's input net, so that their edge passes one buffer less. Beside the
    # parent, the new leaf adds only a short wire to the net above. A register already on such a
    # leaf stays.
    set tap_groups {}
    dict for {leaf_name pins} $fall_groups {
        set leaf [$block findInst $leaf_name]
        set parent [[[$leaf findITerm A] getNet] getFirstOutput]
        if {[string match clkbuf_fall* $leaf_name] || $parent eq "NULL" || ![string match clkbuf* [[$parent getInst] getName]]} {
            lappend fall_left {*}$pins
            continue
        }
        dict lappend tap_groups [[$parent getInst] getName] {*}$pins
    }
    dict for {parent_name pins} $tap_groups {
        set parent [$block findInst $parent_name]
        set registers [lsort -integer -index 1 [lmap pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [sta::find_pin $pin]]]
            list $inst [lindex [$inst getLocation] 0]
        }]]
        set count [expr {int(ceil([llength $registers] / double($fall_leaf_room)))}]
        set size [expr {int(ceil([llength $registers] / double($count)))}]
        for {set first 0} {$first < [llength $registers]} {incr first $size} {
            set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] clkbuf_fall_$fall_taps]
            set tap_net [odb::dbNet_create $block clknet_fall_$fall_taps]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect [[$parent findITerm A] getNet]
            [$tap findITerm Y] connect $tap_net
            foreach register [lrange $registers $first [expr {$first + $size - 1}]] {
                set iterm [[lindex $register 0] findITerm CLK]
                $iterm disconnect
                $iterm connect $tap_net
                incr fall_tapped
            }
            $tap setLocation {*}[$parent getLocation]
            $tap setPlacementStatus PLACED
            incr fall_taps
        }
    }
}
puts "falling-edge registers moved to earlier leaves: $fall_moves; on $fall_taps leaves of their own: $fall_tapped; left where they were: [llength $fall_left]; over the target after the last pass: [llength [concat {*}[dict values $fall_groups]]]"

global_connect
legalize $build/6_cts.odb
step_done "macro clocks and falling-edge registers"

# Port budgets against the built tree
# The SDC counts port delays from the mean clock arrival, so it is read again now. Scan enable
# and test mode stay free in the flow, so that the shift paths get their hold repair too.
set ::clock_tree_built 1
read_constraints $func_sdc
check_constraints $asynchronous_ports
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_clock_tree
report_clock_tree "tree before repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
step_done "constraints after the tree"

# Setup, then hold
# With clock reconvergence pessimism removal on, setup repair made no visible progress in 40
# minutes at this size. We repair setup without it, which over-repairs by the few ps that it
# would credit, and bound the moves.
sta::set_crpr_enabled 0
repair_timing -setup -skip_last_gasp -max_iterations $setup_iterations -verbose
sta::set_crpr_enabled 1
repair_timing -hold -hold_margin $hold_margin
legalize $build/6_cts.odb
global_connect
step_done "timing repair"

write_db $build/6_cts.odb

# Legality and results
if {[catch {check_placement -verbose} message]} {
    stage_error "illegal cell placement: $message"
}
check_supplies
estimate_clock_tree
report_clock_tree "tree stage"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
