# Placed, clock-tree database of tests/cases/phys_small, with estimated SPEF
source flow/common.tcl
set_thread_count 4

set case tests/cases/phys_small
set work $::env(CHECK_WORK)
set name phys_small
set aspect $aspect_ratio
if {[info exists ::env(SMALL_NAME)] && $::env(SMALL_NAME) ne ""} {
    set name $::env(SMALL_NAME)
}
if {[info exists ::env(SMALL_ASPECT)] && $::env(SMALL_ASPECT) ne ""} {
    set aspect $::env(SMALL_ASPECT)
}
file mkdir $work

# Kit views
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt $kit_vts {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram7_64x28.lef
read_verilog $case/phys_small.v
link_design phys_small
read_libraries
set block [ord::get_db_block]

# Core at the target utilization and the requested aspect
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set width [expr {sqrt($area / $target_utilization * $aspect)}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($width / $aspect / $row_height) * $row_height}]
set margin [expr {8 * $row_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# Macro in the south-west corner, cells above it
set ram [$block findInst u_ram]
set core [$block getCoreArea]
$ram setLocation [$core xMin] [$core yMin]
$ram setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.7 -skip_io
detailed_placement

# Clock tree
set ::clock_tree_built 0
read_sdc $case/phys_small_func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    -dont_use_dummy_load
detailed_placement

write_db $work/$name.odb

# The estimate is the same at every corner, so typical takes the slow file.
estimate_parasitics -placement -spef_file $work/$name.spef
file copy -force $work/${name}_slow.spef $work/${name}_typical.spef
