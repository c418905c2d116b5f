# One clock fault planted in a copy of the small case: a detour of twelve buffers in front of
# a4/CLK, or a0/CLK cut from the tree
source flow/common.tcl
set work $::env(CHECK_WORK)
set fault $::env(CLOCK_FAULT)
read_design $work/phys_small.odb
read_libraries
set block [ord::get_db_block]

switch $fault {
    detour {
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
    }
    cut {
        [[$block findInst a0] findITerm CLK] disconnect
    }
}
write_db $work/clock_$fault.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement -spef_file $work/clock_$fault.spef
file copy -force $work/clock_${fault}_slow.spef $work/clock_${fault}_typical.spef
