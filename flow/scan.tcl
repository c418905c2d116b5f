# karnali scan replacement, ahead of stitching
source flow/common.tcl

read_design $build/3_pdn.odb
set block [ord::get_db_block]
set reset_synchronizers [module_instances $build/1_synth.v $non_scan_module]
if {![llength $reset_synchronizers]} {
    stage_error "no $non_scan_module instance found in $build/1_synth.v"
}
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    stage_error "no $scan_enable_port net"
}

# Plain flops become scan flops of the same drive. A scan flop has two more pins, which
# swapMaster refuses (ODB-0045), so each flop is made again under its own name. Until the
# chains are stitched, SI shares the flop's D net, so that the flop works alike in both
# modes and no scan input is left without a timed path.
set replaced {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [inside_any [$inst getName] $reset_synchronizers]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $connections D]
    dict incr replaced $twin
}
global_connect
check_supplies

# What is left without scan
set plain {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    if {[inside_any [$inst getName] $reset_synchronizers]} {
        incr synchronizer_flops
    } else {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
dict for {master count} $replaced {
    puts [format "  %-24s %6d" $master $count]
}
puts "  $synchronizer_flops flops stay plain in [llength $reset_synchronizers] reset synchronizers"
if {[llength $plain]} {
    stage_error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}

write_db $build/4_scan.odb
