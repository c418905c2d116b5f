# Shared steps of the karnali OpenROAD stages

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $flow_threads

# Elapsed minutes since the last mark
set ::step_start [clock seconds]
proc step_done {label} {
    set now [clock seconds]
    puts [format "STEP %-28s %6.1f min" $label [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}

proc stage_error {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc kit_libraries {corner} {
    global kit_dir kit_vts kit_rams
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt $kit_vts {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
        }
        lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    }
    foreach ram $kit_rams {
        lappend files $kit_dir/lib/NLDM/$ram.lib
    }
    return $files
}

# The kit's FF and SS views differ in a few arcs (STA-1111), some output pins carry timing
# groups (STA-1212), and each corner reads the fakerams' one view again (STA-1140).
proc read_libraries {} {
    global kit_dir dont_use_cells
    define_corners slow fast
    foreach id {1111 1140 1212} {
        suppress_message STA $id
    }
    foreach corner {slow fast} {
        foreach file [kit_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
    foreach id {1111 1140 1212} {
        unsuppress_message STA $id
    }
    set_dont_use $dont_use_cells
    source $kit_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc read_design {odb} {
    if {![file readable $odb]} {
        stage_error "$odb is missing"
    }
    read_db $odb
}

# A warning while the SDC is read, such as a pattern that matches nothing, stops the stage.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        stage_error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $output]
    if {[llength $warnings]} {
        stage_error "$sdc reads with warnings:\n[join $warnings \n]"
    }
}

# Unconstrained endpoints, unclocked registers, loops and inputs without a delay stop the stage.
# Inputs that drive no endpoint yet, and the asynchronous ones bounded by set_max_delay, may go without one.
proc check_constraints {asynchronous_ports} {
    utl::teeStringBegin
    check_setup -verbose
    set output [utl::teeStringEnd]
    set misses {}
    set section ""
    foreach line [split $output \n] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            if {![string match "*missing set_input_delay*" $section]} {
                lappend misses $section
            }
            continue
        }
        set port [string trim $line]
        if {$port eq "" || ![string match "*missing set_input_delay*" $section]} continue
        if {[lsearch -exact $asynchronous_ports $port] >= 0} continue
        if {![llength [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs enabled]]} continue
        lappend misses "input $port has no input delay"
    }
    if {[llength $misses]} {
        stage_error "constraints are incomplete:\n  [join $misses "\n  "]"
    }
}

# Every instance's supply pins must sit on a supply net.
proc check_supplies {} {
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend floating [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $floating]} {
        stage_error "[llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
    }
}

# The synthesized netlist's hierarchy as {module {{child_module instance} ...}}.
# Yosys names a uniquified module NAME$path.
proc netlist_children {netlist} {
    if {![file readable $netlist]} {
        stage_error "$netlist is missing"
    }
    set children {}
    set current ""
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> current]} {
            dict set children $current {}
        } elseif {$current ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type name]} {
            dict lappend children $current [list $type $name]
        }
    }
    close $file
    return $children
}

proc module_name {type} {
    return [regsub {\$.*} $type {}]
}

# Instance paths of a module in the synthesized netlist
proc module_instances {netlist module} {
    set children [netlist_children $netlist]
    set found {}
    set pending [list [list karnali ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item type path
        if {[module_name $type] eq $module} {
            lappend found $path
            continue
        }
        foreach child [dict get $children $type] {
            lassign $child child_type child_name
            if {[dict exists $children $child_type]} {
                lappend pending [list $child_type [string trimleft $path/$child_name /]]
            }
        }
    }
    return $found
}

# Macros whose master and instance path match a {master pattern} pair, sorted by name.
proc find_macros {selector} {
    lassign $selector master pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] {
        lappend sorted [dict get $found $name]
    }
    return $sorted
}

# The scan flop that replaces a plain one of the same drive, or "" for none.
proc scan_twin {master} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base flavor]} {
        return ""
    }
    if {![dict exists $scan_twins $base]} {
        return ""
    }
    return [dict get $scan_twins $base]_$flavor
}

proc inside_any {name paths} {
    foreach path $paths {
        if {[string first $path/ $name] == 0} {
            return 1
        }
    }
    return 0
}

# Detailed placement with room to move cells out of the macro halos. On a failure the stage
# leaves its database, which stage.py keeps as NAME-failed.odb.
proc legalize {odb} {
    global legal_displacement
    if {[catch {detailed_placement -max_displacement $legal_displacement} message]} {
        write_db $odb
        stage_error "detailed placement failed: $message"
    }
}

# A macro's outline grown by its halo, as {x0 y0 x1 y1}
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getTransformedHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Macros outside the core, off the row grid, or with overlapping halos; cells inside a halo
proc macro_problems {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set problems {}
    set boxes {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
            lappend problems "$name is off the placement grid"
        }
        if {[$inst getHalo] eq "NULL"} {
            lappend problems "$name has no halo"
        }
        lassign [halo_box $inst] x0 y0 x1 y1
        foreach {other other_box} $boxes {
            lassign $other_box other_x0 other_y0 other_x1 other_y1
            if {$x0 < $other_x1 && $other_x0 < $x1 && $y0 < $other_y1 && $other_y0 < $y1} {
                lappend problems "the halos of $name and $other overlap"
            }
        }
        lappend boxes $name [halo_box $inst]
    }
    set intruders 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach {name halo} $boxes {
            lassign $halo x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                incr intruders
                set example "[$inst getName] in the halo of $name"
                break
            }
        }
    }
    if {$intruders} {
        lappend problems "$intruders cells lie inside macro halos, such as $example"
    }
    return $problems
}

# The latest and earliest clock pin of each clock at the slow corner, by the edge that each
# register uses: the falling-edge registers (SDFL) count from the clock's falling edge.
proc report_clock_tree {label} {
    foreach clock [all_clocks] {
        set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
        set latest ""
        set earliest ""
        foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[regexp {^S?DFFL|^SDFL} $master]} {
                set arrival [expr {[get_property $pin arrival_max_fall] - $fall_time}]
            } else {
                set arrival [get_property $pin arrival_max_rise]
            }
            if {$latest eq "" || $arrival > [lindex $latest 0]} {
                set latest [list $arrival [get_full_name $pin]]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
                set earliest [list $arrival [get_full_name $pin]]
            }
        }
        if {$latest eq ""} continue
        puts [format "clock tree, %s: clock %s latest %.1f ps at %s, earliest %.1f ps at %s, spread %.1f ps" \
            $label [get_full_name $clock] [lindex $latest 0] [lindex $latest 1] [lindex $earliest 0] \
            [lindex $earliest 1] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
    }
}

# Clock nets above the leaves, whose loads are all clock buffers or clock gates. The port's own
# net is left out, since it keeps the pin's layer.
proc upper_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} {
                incr sinks
            }
        }
        if {$loads && !$sinks} {
            lappend nets $net
        }
    }
    return $nets
}

# Routed wire of the clock nets, in um by layer, above the leaves and at the leaves
proc report_clock_layers {label} {
    set upper [upper_clock_nets]
    set lengths [dict create upper {} leaf {}]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set group [expr {[lsearch -exact $upper $net] >= 0 ? "upper" : "leaf"}]
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set layer ""
        set last ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [$decoder getPoint]
                if {$last ne ""} {
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    set group_lengths [dict get $lengths $group]
                    dict incr group_lengths $layer $length
                    dict set lengths $group $group_lengths
                }
                set last $point
            } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    foreach group {upper leaf} {
        set summary {}
        dict for {layer length} [dict get $lengths $group] {
            lappend summary [format "%s %.1f" $layer [microns $length]]
        }
        puts "$label: clock wire in um by layer, $group nets: [join [lsort $summary] {, }]"
    }
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
