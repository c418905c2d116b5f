# Twelve buffers in front of one clock pin of the small case, with the SPEF estimated again
source flow/common.tcl
set work $::env(CHECK_WORK)
read_design $work/phys_small.odb
read_libraries
set block [ord::get_db_block]

set sink [$block findInst a4]
set pin [$sink findITerm CLK]
set net [$pin getNet]
set box [$sink getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
$pin disconnect
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master detour_$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block detour_net_$index]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
detailed_placement
write_db $work/clock_detour.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $work/clock_detour.spef
file copy -force $work/clock_detour_slow.spef $work/clock_detour_typical.spef
