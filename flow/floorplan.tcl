# karnali floorplan
source flow/common.tcl

read_design $build/1_synth.odb
set block [ord::get_db_block]

# Measured area
set reset_synchronizers [module_instances $build/1_synth.v $non_scan_module]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [lindex [split [$inst getName] /] 0]
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0) + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![inside_any [$inst getName] $reset_synchronizers]} {
        set twin_master [[ord::get_db] findMaster $twin]
        set twin_area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# Core from area, die around it
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set grown_area [expr {($cell_area + $scan_area) * $repair_growth}]
set core_area [expr {($grown_area + $macro_area) / $target_utilization}]
set core_height [expr {int(ceil([dbu [expr {sqrt($core_area / $aspect_ratio)}]] / double($row_height))) * $row_height}]
set margin_y [expr {$core_margin_rows * $row_height}]

# The die stays within the specification's area. Where the estimate above asks for more, the
# core keeps the rows that fit, and the utilization comes out a little above the target.
set fitting_rows [expr {int(([dbu [expr {sqrt($die_area_max / $aspect_ratio)}]] - 2 * $margin_y) / $row_height)}]
if {$core_height > $fitting_rows * $row_height} {
    puts [format "Core cut from %d to %d rows to keep the die within %.0f um2" \
        [expr {$core_height / $row_height}] $fitting_rows $die_area_max]
    set core_height [expr {$fitting_rows * $row_height}]
}
set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [expr {round(($aspect_ratio * $die_height - $core_width) / 2.0 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]

puts "Core size"
puts [format "  standard cells, synthesized      %9.1f um2" $cell_area]
puts [format "  scan flops over plain flops      %9.1f um2" $scan_area]
puts [format "  tree and repair, x %.2f          %9.1f um2" $repair_growth [expr {$grown_area - $cell_area - $scan_area}]]
puts [format "  macros                           %9.1f um2" $macro_area]
puts [format "  core = (%.1f + %.1f) / %.2f   = %9.1f um2" $grown_area $macro_area $target_utilization $core_area]
puts [format "  core %.3f x %.3f um, aspect %.3f, on %.3f um sites and %.3f um rows" \
    [microns $core_width] [microns $core_height] [expr {double($core_width) / $core_height}] \
    [microns $site_width] [microns $row_height]]
puts [format "  die  %.3f x %.3f um, aspect %.3f, core inset %.3f um sideways and %.3f um up" \
    [microns $die_width] [microns $die_height] [expr {double($die_width) / $die_height}] \
    [microns $margin_x] [microns $margin_y]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin_x] [microns $margin_y] \
        [microns [expr {$margin_x + $core_width}]] [microns [expr {$margin_y + $core_height}]]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Macros by query
set name_macros [find_macros $name_macro]
set tag_macros [find_macros $tag_macro]
set stack_macros [find_macros $stack_macro]
set log_macros [find_macros $log_macro]
set ways [llength $tag_macros]
foreach {group count} [list tag_macros {3 4} name_macros [expr {4 * $ways}] stack_macros 1 log_macros 1] {
    if {[llength [set $group]] ni $count} {
        stage_error "expected $count [string map {_ " "} $group], found [llength [set $group]]"
    }
}
set placed [concat $name_macros $tag_macros $stack_macros $log_macros]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        stage_error "macro [$inst getName] ([[$inst getMaster] getName]) belongs to no group of the floorplan"
    }
}

# Macro origins go down onto rows whose bottom edge also lies on an M4 track, so that
# the west-edge pins of R0 and MY copies land on tracks.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc snap_x {x} {
    global core_x0 site_width
    return [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
}
proc snap_y {y} {
    global core_y0 row_height m4_pitch
    set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
    while {$y % $m4_pitch != 0} {
        set y [expr {$y - $row_height}]
    }
    return $y
}

set halo [dbu $macro_halo]
set channel [dbu $channel_width]
set name_master [[lindex $name_macros 0] getMaster]
set name_width [$name_master getWidth]
set name_height [$name_master getHeight]
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [$tag_master getWidth]
set tag_height [$tag_master getHeight]
set stack_master [[lindex $stack_macros 0] getMaster]
set log_master [[lindex $log_macros 0] getMaster]

# Past the planned least widths of the west and east bands, the width left beside the macro
# columns and channels goes to the two bands in proportion to the logic that each holds.
proc band_area {units} {
    global unit_area
    set total 0.0
    foreach unit $units {
        if {[dict exists $unit_area $unit]} {
            set total [expr {$total + [dict get $unit_area $unit]}]
        }
    }
    return $total
}
set west_area [band_area $west_units]
set east_area [band_area $east_units]
set middle_width [expr {$ways * ($name_width + $channel) + $halo}]
set spare_width [expr {$core_x1 - $core_x0 - $middle_width - [dbu $west_band_min] - [dbu $east_band_min]}]
if {$spare_width < 0} {
    stage_error "the bands need [microns [expr {-$spare_width}]] um more than the core's width"
}
set east_width [expr {[dbu $east_band_min] + round($spare_width * $east_area / ($west_area + $east_area))}]
puts [format "  west units %.1f um2, east units %.1f um2, %.3f um beyond both bands' least widths" \
    $west_area $east_area [microns $spare_width]]

# Columns, east to west. Every way is mirrored so that its pins face east into a channel of
# its own, which holds that way's row select and comparators.
set east_edge [snap_x [expr {$core_x1 - $east_width}]]
set boundary $east_edge
for {set way [expr {$ways - 1}]} {$way >= 0} {incr way -1} {
    set way_x($way) [snap_x [expr {$boundary - $channel - $name_width}]]
    set way_orient($way) MY
    set boundary $way_x($way)
}
set tag_x [snap_x [expr {$way_x(0) - 2 * $halo - $tag_width}]]

# Rows of four with the tags level with the top of each row. Rows 0 and 1 hang from the top
# edge and rows 3 and 2 stand on the south band, so that the rest of the height becomes one
# street across the columns at mid-height. Over a column only M6 runs east-west, because the
# macros block M1 to M4, and the key and write data that go from the symbol table's middle to
# every way cross there. The street gives them M2 and M4 as well, and room for the queue.
proc snap_up_y {y} {
    global core_y0 row_height m4_pitch
    set y [expr {$core_y0 + (($y - $core_y0 + $row_height - 1) / $row_height) * $row_height}]
    while {$y % $m4_pitch != 0} {
        set y [expr {$y + $row_height}]
    }
    return $y
}
set top [expr {$core_y1 - $halo}]
foreach row {0 1} {
    set row_y($row) [snap_y [expr {$top - $name_height}]]
    set top [expr {$row_y($row) - 2 * $halo - [dbu $row_gap]}]
}
set bottom [expr {$core_y0 + [dbu $south_band_min] + $halo}]
foreach row {3 2} {
    set row_y($row) [snap_up_y $bottom]
    set bottom [expr {$row_y($row) + $name_height + 2 * $halo + [dbu $row_gap]}]
}
for {set row 0} {$row < 4} {incr row} {
    set tag_y($row) [snap_y [expr {$row_y($row) + $name_height - $tag_height}]]
}
set street [microns [expr {$row_y(1) - $row_y(2) - $name_height - 2 * $halo}]]
if {$street < $street_min} {
    stage_error "the street between rows 1 and 2 is $street um high, under $street_min um"
}
puts [format "  street %.3f um high between rows 1 and 2" $street]

proc place_at {inst x y orient} {
    global halo block
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        stage_error "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set index 0
foreach inst $name_macros {
    set way [expr {$index / 4}]
    set row [expr {$index % 4}]
    place_at $inst $way_x($way) $row_y($row) $way_orient($way)
    puts [format "  %-48s way %d row %d %s" [$inst getName] $way $row $way_orient($way)]
    incr index
}
set row 0
foreach inst $tag_macros {
    place_at $inst $tag_x $tag_y($row) R0
    puts [format "  %-48s tag row %d R0" [$inst getName] $row]
    incr row
}

# The stack and the log open the east band and face east into the checker, level with the
# tops of rows 1 and 2, so that the street's east end stays open.
proc snap_up_x {x} {
    global site_width
    return [snap_x [expr {$x + $site_width - 1}]]
}
set stack_inst [lindex $stack_macros 0]
set log_inst [lindex $log_macros 0]
set stack_x [snap_up_x [expr {$east_edge + $halo}]]
set stack_y [snap_y [expr {$row_y(1) + $name_height - [$stack_master getHeight]}]]
set log_y [snap_y [expr {$row_y(2) + $name_height - [$log_master getHeight]}]]
place_at $stack_inst $stack_x $stack_y MY
place_at $log_inst $stack_x $log_y MY
puts [format "  %-48s east band MY" [$stack_inst getName]]
puts [format "  %-48s east band MY" [$log_inst getName]]

# Bands across and up the core
proc halo_span {insts axis} {
    set low {}
    set high {}
    foreach inst $insts {
        lassign [halo_box $inst] x0 y0 x1 y1
        lappend low [set ${axis}0]
        lappend high [set ${axis}1]
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc check_bands {axis start end spans} {
    set position $start
    set total 0
    puts [format "  %-14s %9s %9s" "$axis band" from um]
    foreach {label span} $spans {
        lassign $span low high
        if {$low < $position} {
            stage_error "$label overlaps what lies before it by [microns [expr {$position - $low}]] um"
        }
        if {$low > $position} {
            puts [format "  %-14s %9.3f %9.3f" "  gap" [microns $position] [microns [expr {$low - $position}]]]
            incr total [expr {$low - $position}]
        }
        puts [format "  %-14s %9.3f %9.3f" $label [microns $low] [microns [expr {$high - $low}]]]
        incr total [expr {$high - $low}]
        set position $high
    }
    if {$position > $end} {
        stage_error "$axis bands end [microns [expr {$position - $end}]] um beyond the core"
    }
    puts [format "  %-14s %9.3f %9.3f" "  rest" [microns $position] [microns [expr {$end - $position}]]]
    incr total [expr {$end - $position}]
    puts [format "  %-14s %9s %9.3f" total "" [microns $total]]
    if {$total != $end - $start} {
        stage_error "$axis bands add up to [microns $total] um, the core is [microns [expr {$end - $start}]] um"
    }
}

set x_spans {}
for {set way 0} {$way < $ways} {incr way} {
    set column($way) [lrange $name_macros [expr {4 * $way}] [expr {4 * $way + 3}]]
    set span($way) [halo_span $column($way) x]
}
set tag_span [halo_span $tag_macros x]
set west_span [list $core_x0 [lindex $span(0) 0]]
set east_span [list $east_edge $core_x1]
lappend x_spans "west logic" [list $core_x0 [lindex $tag_span 0]] "tag column" $tag_span
for {set way 0} {$way < $ways} {incr way} {
    lappend x_spans "way $way" $span($way)
    set channel_end [expr {$way + 1 < $ways ? [lindex $span([expr {$way + 1}]) 0] : $east_edge}]
    lappend x_spans "channel $way" [list [lindex $span($way) 1] $channel_end]
}
lappend x_spans "east band" $east_span
check_bands x $core_x0 $core_x1 $x_spans

set row_spans {}
for {set row 3} {$row >= 0} {incr row -1} {
    set members [lrange $tag_macros $row $row]
    for {set way 0} {$way < $ways} {incr way} {
        lappend members [lindex $column($way) $row]
    }
    lappend row_spans "row $row" [halo_span $members y]
}
set south_span [list $core_y0 [lindex $row_spans 1 0]]
check_bands y $core_y0 $core_y1 [concat [list "south band" $south_span] $row_spans]

# Band widths against the plan
set west_band [microns [expr {[lindex $west_span 1] - [lindex $west_span 0]}]]
set east_band [microns [expr {[lindex $east_span 1] - [lindex $east_span 0]}]]
set south_band [microns [expr {[lindex $south_span 1] - [lindex $south_span 0]}]]
if {$west_band < $west_band_min} {
    stage_error "the west band is $west_band um wide, under $west_band_min um"
}
if {$east_band < $east_band_min} {
    stage_error "the east band is $east_band um wide, under $east_band_min um"
}
if {$south_band < $south_band_min} {
    stage_error "the south band is $south_band um high, under $south_band_min um"
}
for {set way 0} {$way < $ways} {incr way} {
    set pin_edge [[[lindex $column($way) 0] getBBox] xMax]
    if {$way + 1 < $ways} {
        set facing_edge [[[lindex $column([expr {$way + 1}]) 0] getBBox] xMin]
    } else {
        set facing_edge $east_edge
    }
    set width [microns [expr {$facing_edge - $pin_edge}]]
    if {$width < $channel_width} {
        stage_error "the channel east of way $way is $width um, under $channel_width um"
    }
}
foreach inst [list $stack_inst $log_inst] {
    if {[lindex [halo_box $inst] 0] < [lindex $east_span 0]} {
        stage_error "[$inst getName] reaches out of the east band"
    }
}
puts [format "  west band %.3f um with the tag column, east band %.3f um, south band %.3f um" \
    $west_band $east_band $south_band]

# Macro legality
set problems [macro_problems]
if {[llength $problems]} {
    stage_error "illegal macro placement:\n  [join $problems "\n  "]"
}

# Pins, spread along their edges on tracks, with clk in the middle of the south edge
proc track {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set offset [expr {$layer eq "M5" ? [lindex [$grid getGridX] 0] : [lindex [$grid getGridY] 0]}]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    return [expr {$offset + round(double($position - $offset) / $pitch) * $pitch}]
}

proc spread_pins {names side from to} {
    global pin_layers pin_length die_width die_height
    set layer [dict get $pin_layers $side]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set step [expr {double($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [track $layer [expr {round($from + ($index + 0.5) * $step)}]]
        switch $side {
            west { set location [list 0 [microns $position]]; set size [list $pin_length $width] }
            east { set location [list [microns $die_width] [microns $position]]; set size [list $pin_length $width] }
            south { set location [list [microns $position] 0]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend unplaced [$bterm getName]
    }
}
dict for {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $unplaced] {
            if {[string match $pattern $name]} {
                lappend names $name
            }
        }
        set unplaced [lmap name $unplaced {if {$name in $names} continue; set name}]
    }
    set pins($side) $names
}
if {[llength $unplaced]} {
    stage_error "ports without a side: $unplaced"
}
spread_pins $pins(west) west $core_y0 $core_y1
spread_pins $pins(east) east $core_y0 $core_y1
set center [lsearch -exact $pins(south) $pin_center]
set middle [expr {($core_x0 + $core_x1) / 2}]
spread_pins [lrange $pins(south) 0 [expr {$center - 1}]] south $core_x0 [expr {$middle - 1000}]
spread_pins [list $pin_center] south $middle $middle
spread_pins [lrange $pins(south) [expr {$center + 1}] end] south [expr {$middle + 1000}] $core_x1
puts "  pins: [llength $pins(west)] west, [llength $pins(east)] east, [llength $pins(south)] south"

# Taps, with rows cut under the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_floorplan.odb
