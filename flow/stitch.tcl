# Scan chains stitched by location on a placed database

# The clock port that a clock pin's net traces back to, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_source_of
    set start $net
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists clock_source_of($name)]} {
            set source $clock_source_of($name)
            break
        }
        lappend seen $name
        set source ""
        foreach bterm [$net getBTerms] {
            set source [$bterm getName]
        }
        if {$source ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $seen {
        set clock_source_of($name) $source
    }
    return $source
}

# Flops in serpentine order over vertical strips, so that each chain covers a slab of the core
proc serpentine {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Net on a flop's QN, made where the output was left open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# A chain starts and ends on a rising-edge flop that belongs to no synchronizer, and holds its
# falling-edge flops right after the first one, so that each captures from a rising-edge launch.
proc order_chain {segment synchronizers} {
    set rising {}
    set falling {}
    foreach inst $segment {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set ends {}
    foreach index [list 0 end] {
        foreach inst [expr {$index eq "end" ? [lreverse $rising] : $rising}] {
            if {![inside_any [$inst getName] $synchronizers] && $inst ni $ends} {
                lappend ends $inst
                break
            }
        }
    }
    if {[llength $ends] != 2} {
        stage_error "a chain of [llength $segment] flops has no rising-edge flop to start or end on"
    }
    lassign $ends first last
    set middle {}
    foreach inst $rising {
        if {$inst ne $first && $inst ne $last} {
            lappend middle $inst
        }
    }
    return [concat [list $first] $falling $middle [list $last]]
}

# The RTL ties scan_out low. The tie cell gives way to the chain's last flop, behind the
# port buffer where placement has already added one.
proc drive_port {port net} {
    set port_net [$port getNet]
    set target $port
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[$iterm getInst] findITerm A]
        }
    }
    set old [$target getNet]
    $target disconnect
    $target connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
    }
}

proc stitch_scan_chains {} {
    global scan_chains scan_strip non_scan_module build
    set block [ord::get_db_block]
    set synchronizers [module_instances $build/1_synth.v kx_sync]

    # Flops by clock
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [clock_source [[$inst findITerm CLK] getNet]]
        if {![dict exists $scan_chains $source]} {
            stage_error "scan flop [$inst getName] is clocked from '$source', which has no chains"
        }
        dict lappend flops $source $inst
    }

    # Chains, cut in equal shares of each clock's serpentine
    foreach {clock ports} $scan_chains {
        set ordered [serpentine [dict get $flops $clock] [dbu $scan_strip]]
        set count [llength $ordered]
        set chains [llength $ports]
        set start 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set end [expr {($chain + 1) * $count / $chains}]
            set members [order_chain [lrange $ordered $start [expr {$end - 1}]] $synchronizers]
            set start $end
            lassign [lindex $ports $chain] scan_in scan_out

            set previous [[$block findBTerm $scan_in] getNet]
            foreach inst $members {
                reconnect $inst SI $previous
                set previous [output_net $inst]
            }
            drive_port [$block findBTerm $scan_out] $previous
            set falling [llength [lsearch -all [lmap inst $members {[$inst getMaster] getName}] SDFL*]]
            puts [format "  chain %-12s %-5s %5d flops, %4d falling-edge" $scan_out $clock [llength $members] $falling]
        }
    }
}
