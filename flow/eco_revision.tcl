# karnali ECO revision: the revision's netlist patched into the base's routed layout
source flow/common.tcl

set base_build $::env(ECO_BASE)
set work $build/revision
file mkdir $work

read_design $base_build/8_final.odb
read_libraries
set block [ord::get_db_block]
remove_fillers

# Base timing on its extracted wires
# Placement estimates come first so that the nets changed below have a source to be estimated
# from; the extracted wires then replace them everywhere else. The fast corner reads them
# reduced to pi models, which keeps the session near 6 GB beside the global router's grid;
# the final step reads both corners in full.
estimate_parasitics -placement
read_spef -corner slow $base_build/8_final.spef
read_spef -corner fast -reduce $base_build/8_final.spef
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# A path that find_timing_paths returns is freed by the next timing update, so each slack is
# read at once. The namespace recurrence runs from the binding registers through the scope's
# accept back to them.
proc report_revision {label} {
    set accept [get_nets u_check/accept]
    set bindings [get_cells {u_check/u_scope/prefix* u_check/u_scope/uri* u_check/u_scope/depth* u_check/u_scope/valid*}]
    set through [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $accept] 0] slack]
    set recurrence [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $accept \
        -to $bindings] 0] slack]
    puts [format "ECO revision %s: setup %.1f ps, TNS %.1f ps, through the accept %.1f ps and recurrence %.1f ps at SS, hold %.1f ps" \
        $label [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] $through $recurrence \
        [worst_slack -min]]
    report_clock_tree "ECO revision $label"
}

proc report_pins {label pins} {
    foreach pin $pins {
        set setup_path [lindex [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]] 0]
        set setup [get_property $setup_path slack]
        set hold_path [lindex [find_timing_paths -path_delay min -through [get_pins $pin]] 0]
        set hold [get_property $hold_path slack]
        puts [format "ECO revision %s: setup %.1f ps at SS and hold %.1f ps through %s" $label $setup $hold $pin]
    }
}

report_revision before
report_clock_layers "ECO revision before"
step_done setup

# Patch from the two syntheses
set layout_netlist $work/base_layout.v
write_verilog -remove_cells {TAPCELL*} $layout_netlist
if {[catch {exec python3 flow/eco_patch.py patch --base $base_build/1_synth.v --revision $build/1_synth.v \
        --layout $layout_netlist --liberty {*}[kit_libraries slow] --scan-twins $scan_twins \
        --work $work --patch $work/patch.tsv >@ stdout 2>@ stderr} message]} {
    stage_error "no patch: $message"
}
step_done patch

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Names as the netlist writes them, without the database's escapes
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
    dict set nets [string map {\\ ""} [$net getName]] $net
}

proc patch_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
}

set file [open $work/patch.tsv]
set patch [split [string trim [read $file]] \n]
close $file
set rewired {}
foreach line $patch {
    lassign [split $line \t] kind name pin
    if {$kind eq "connect"} {
        lappend rewired [[dict get $instances $name] getName]/$pin
    }
}
report_pins before $rewired

global_route -start_incremental

# New cells and rewired pins
set touched [dict create]
set added {}
set flops {}
set neighbours [dict create]
set released {}
foreach line $patch {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind eq "neighbours"} {
        dict set neighbours [lindex $fields 1] [lrange $fields 2 end]
        continue
    }
    if {$kind eq "connect"} {
        lassign $fields kind name pin net_name
        set iterm [[dict get $instances $name] findITerm $pin]
        set old [$iterm getNet]
        set net [patch_net $net_name]
        $iterm disconnect
        $iterm connect $net
        dict set touched [$old getName] 1
        dict set touched [$net getName] 1
        lappend released [$old getName]
        continue
    }
    lassign $fields kind name master
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    dict set instances $name $inst
    lappend added $inst
    if {$kind eq "flop"} {
        lappend flops $inst
    }
    foreach connection [lrange $fields 3 end] {
        regexp {^([^=]+)=(.*)$} $connection -> pin net_name
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Dead gates
# A gate whose outputs drive nothing any more goes, and so do the gates that fed only it.
# Registers, clock gates and macros stay, and so does whatever drives a port.
set removed {}
while {[llength $released]} {
    set released [lassign $released name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$driver getMaster] getName]]} continue
    set alive 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {$other ne $net && [llength [$other getITerms]] > 1} {
                set alive 1
            }
        } else {
            lappend inputs [$other getName]
        }
    }
    if {$alive} continue
    lappend removed [$driver getName]
    set driver_nets {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            dict set touched [$other getName] 1
            lappend driver_nets [$other getName]
        }
    }
    odb::dbInst_destroy $driver
    lappend released {*}$inputs
    foreach name $driver_nets {
        set other [$block findNet $name]
        if {$other ne "NULL" && ![llength [$other getITerms]] && ![llength [$other getBTerms]]} {
            dict unset touched $name
            odb::dbNet_destroy $other
        }
    }
}
step_done "netlist patch"

# Placement
# Each new cell starts at the middle of the placed cells on its nets, which puts the checker's
# cones inside its front end. Nets of more than 16 pins are left out of that middle.
set unplaced $added
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![$other_inst isPlaced] || [lsearch -exact $unplaced $other_inst] >= 0} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    stage_error "[llength $unplaced] new cells have no placed neighbour, such as [[lindex $unplaced 0] getName]"
}

# Only the new cells move: every other cell is locked while they are legalized.
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize $build/8_1_revision.odb
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
step_done placement

# New registers on the clock leaves and scan chains
# A new register's neighbours are the registers of its clock net in the revision, which share
# its root and gating. It takes the nearest of their leaves, and the scan enable and chain of
# the nearest of them, which it follows, so that the chain keeps its order otherwise.
proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The pin or port on a register's output net that leads to the next scan input alone, through
# any buffers that serve only the chain, such as hold buffers in front of SI
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 2 && [scan_successor $output] ne ""} {
            return $iterm
        }
    }
    return [lindex [$net getBTerms] 0]
}

foreach flop $flops {
    set nearest ""
    set leaf ""
    set edge [string range [[$flop getMaster] getName] 0 3]
    foreach name [dict get $neighbours [$flop getName]] {
        set other [dict get $instances $name]
        if {[string range [[$other getMaster] getName] 0 3] ne $edge} continue
        if {$nearest eq "" || [distance $flop $other] < [distance $flop $nearest]} {
            set nearest $other
        }
        set net [[$other findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ($leaf eq "" || [distance $flop [$iterm getInst]] < [distance $flop $leaf_driver])} {
                set leaf $net
                set leaf_driver [$iterm getInst]
            }
        }
    }
    if {$nearest eq "" || $leaf eq ""} {
        stage_error "new register [$flop getName] has no neighbour of its clock and edge"
    }
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    dict set touched [$leaf getName] 1
    dict set touched [[[$nearest findITerm SE] getNet] getName] 1
    set link [[$nearest findITerm QN] getNet]
    set successor [scan_successor $link]
    if {$successor eq ""} {
        stage_error "no scan successor after [$nearest getName]"
    }
    set output [[$flop findITerm QN] getNet]
    $successor disconnect
    $successor connect $output
    [$flop findITerm SI] connect $link
    dict set touched [$link getName] 1
    dict set touched [$output getName] 1
    puts "ECO revision: [$flop getName] on [[[$flop findITerm CLK] getNet] getName], in the scan chain after [$nearest getName]"
}
step_done "clock leaves and scan"

# The patched netlist against the revision's synthesis
set patched_netlist $work/patched_layout.v
write_verilog -remove_cells {TAPCELL*} $patched_netlist
if {[catch {exec python3 flow/eco_patch.py verify --revision $build/1_synth.v --layout $patched_netlist \
        --liberty {*}[kit_libraries slow] --inserted {scan_out*} --work $work >@ stdout 2>@ stderr} message]} {
    write_db $build/8_1_revision.odb
    stage_error "the patched netlist differs from the revision: $message"
}
step_done verify

# Cells and nets
set moved {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master origin
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$origin ne [$inst getOrigin]} {
        lappend moved $name
    }
}
set changed {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend changed $net
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "ECO revision: %d cells added (%d registers), %d removed, %d resized, %d moved, %d nets to route" \
    [llength $added] [llength $flops] [llength $removed] $resized [llength $moved] [llength $changed]]
puts "ECO revision: added [lsort [lmap inst $added {$inst getName}]]"
puts "ECO revision: removed [lsort $removed]"

# The base cells that the sign-off's frozen placement and clock tree count as changed, in its
# notation, for the configuration's except list: removed and moved cells, and new registers.
set except [lsort [concat $removed $moved [lmap inst $flops {$inst getName}]]]
set file [open $build/8_1_revision_except.txt w]
foreach name $except {
    puts $file [string map {/ . \\ ""} $name]
}
close $file

# Incremental global route of the changed nets
# Nets whose pins stayed keep their routes, the clock nets above the leaves among them.
global_route -end_incremental -congestion_report_file $build/8_1_revision_congestion.rpt
step_done "global route"

est::set_parasitics_src global_routing
foreach net $changed {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} {
        est::estimate_parasitic_net $sta_net
    }
}
report_revision "after global route"
report_pins "after global route" $rewired
report_checks -path_delay max -corner slow -through [get_nets u_check/accept] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

global_connect
check_supplies
if {[catch {check_placement -verbose} message]} {
    write_db $build/8_1_revision.odb
    stage_error "illegal cell placement: $message"
}
write_db $build/8_1_revision.odb
write_def $build/8_1_revision.def
write_guides $build/8_1_revision.guide
