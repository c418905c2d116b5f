# karnali clock tree: insertion, skew and clock-pin slew by mode, clock and corner
# Each mode and corner is timed in an openroad session of its own, so corners never share a timer.

set limit_insertion 350.0
set limit_skew 80.0
set limit_slew 60.0
set modes {func shift}
set corners {slow fast typical}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {reason} {
    puts "clock_tree FAIL $reason"
    exit 1
}

# One mode at one corner
if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode corner
    if {![info exists ::env(FLOW_BUILD)]} {
        set ::env(FLOW_BUILD) build/flow
    }
    source flow/common.tcl
    set_thread_count 4

    proc session_error {message} {
        puts "SESSION ERROR $message"
        exit 1
    }

    if {[catch {read_db $::env(CHECK_DB)} message]} {
        session_error "cannot read $::env(CHECK_DB): $message"
    }

    # Libraries of the corner
    # Typical is not among the flow's corners, so its files are the slow ones in their TT view.
    set files [kit_libraries [expr {$corner eq "typical" ? "slow" : $corner}]]
    if {$corner eq "typical"} {
        set files [string map {_SS_ _TT_} $files]
    }
    # Some output pins of the kit carry timing groups (STA-1212), which is harmless here.
    suppress_message STA 1212
    foreach file $files {
        if {![file readable $file]} {
            session_error "$file is missing"
        }
        if {[catch {read_liberty $file} message]} {
            session_error "cannot read $file: $message"
        }
    }
    unsuppress_message STA 1212

    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        session_error "cannot read $::env(CHECK_SPEF): $message"
    }
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
        session_error "cannot read $::env(CHECK_SDC): $message"
    }
    set_propagated_clock [all_clocks]

    # With the test enable held at 1 the timer drops the clock gate's unconditional CLK to GCLK
    # arc and the gated registers lose their rising edge. The tree is the same in both states of
    # scan_en, so shift is measured with the enable left free.
    if {$mode eq "shift"} {
        catch {unset_case_analysis [get_ports -quiet scan_en]}
    }

    # Sinks behind a clock gate, through the buffers that the tree put after it
    set gated {}
    set pending [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
            } else {
                dict set gated [get_full_name $load] 1
            }
        }
    }

    # Nets that the SPEF left without parasitics
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
        session_error "no annotation summary from report_parasitic_annotation"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+)$} $line -> driver]} {
            dict set unannotated $driver 1
        }
    }

    set edges {}
    set is_macro {}
    set checked_nets {}
    set reached {}
    foreach clock [lsort [lmap object [all_clocks] {get_full_name $object}]] {
        set clock_object [lindex [get_clocks $clock] 0]
        lassign [lmap time [$clock_object waveform] {sta::time_sta_ui $time}] rise_time fall_time
        set period [get_property $clock_object period]
        set pins [all_registers -clock $clock -clock_pins]
        if {![llength $pins]} {
            session_error "clock $clock reaches no register or macro"
        }
        set count 0
        set falling 0
        set gated_count 0
        set macros 0
        set total 0.0
        set latest -1e9
        set earliest 1e9
        set slew_max 0.0
        set bare_nets {}
        set unclocked {}
        set unclocked_count 0
        foreach pin $pins {
            set name [get_full_name $pin]
            dict set reached $name 1
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]

            # The edge that launches the register, from its clock-to-output or setup arcs
            if {![dict exists $edges $master]} {
                set edge ""
                foreach timing_edge [get_timing_edges -from $pin] {
                    foreach arc [$timing_edge timing_arcs] {
                        if {[$arc role] in {"Reg Clk to Q" setup}} {
                            set edge [$arc from_edge_name]
                        }
                    }
                }
                if {$edge eq ""} {
                    session_error "$name has no clock-to-output or setup arc"
                }
                dict set edges $master $edge
                dict set is_macro $master [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
            }
            set edge [dict get $edges $master]
            if {[dict get $is_macro $master]} {
                incr macros
            }
            if {$edge eq "fall"} {
                incr falling
            }
            if {[dict exists $gated $name]} {
                incr gated_count
            }

            set other [expr {$edge eq "rise" ? "fall" : "rise"}]
            set arrival [get_property $pin arrival_max_$edge]
            set other_arrival [get_property $pin arrival_max_$other]
            set slew [get_property $pin slew_max]
            if {$arrival eq "-INF"} {
                if {![llength $unclocked]} {
                    set unclocked [list $name $edge]
                }
                incr unclocked_count
                continue
            }
            if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
                session_error "$name has no arrival or slew ($arrival, $slew)"
            }
            # Through a buffered tree the falling edge trails the rising one by half a period.
            if {[string is double -strict $other_arrival] && ($edge eq "rise") != ($other_arrival > $arrival)} {
                session_error [format "%s: the clock arrives inverted, %s at %.1f ps and %s at %.1f ps" \
                    $name $edge $arrival $other $other_arrival]
            }
            set latency [expr {$arrival - ($edge eq "rise" ? $rise_time : $fall_time)}]
            if {$latency < 0} {
                session_error [format "%s: %s edge arrives at %.1f ps, ahead of its source edge" $name $edge $arrival]
            }
            incr count
            set total [expr {$total + $latency}]
            if {$latency > $latest} {
                set latest $latency
                set latest_pin $name
            }
            if {$latency < $earliest} {
                set earliest $latency
                set earliest_pin $name
            }
            if {$slew > $slew_max} {
                set slew_max $slew
                set slew_pin $name
            }

            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && ![dict exists $checked_nets [get_full_name $net]]} {
                dict set checked_nets [get_full_name $net] 1
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    if {[dict exists $unannotated [get_full_name $driver]]} {
                        dict set bare_nets [get_full_name $net] 1
                    }
                }
            }
        }
        if {[dict size $bare_nets]} {
            session_error "[dict size $bare_nets] clock nets of $clock have no parasitics, such as [lindex [dict keys $bare_nets] 0]"
        }
        if {!$count} {
            session_error "no register or macro of $clock gets its clock edge"
        }
        if {$unclocked_count} {
            set unclocked_pin [join $unclocked :]
        } else {
            set unclocked_pin -
        }
        puts [format "CLOCK %s %d %d %d %d %d %.2f %.2f %.2f %.2f %s %s %s %s" $clock [expr {$count + $unclocked_count}] $falling $gated_count $macros \
            $unclocked_count $latest [expr {$total / $count}] [expr {$latest - $earliest}] $slew_max \
            $latest_pin $earliest_pin $slew_pin $unclocked_pin]
    }

    # Register and macro clock pins that no clock reaches
    set unreached {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $reached [get_full_name $pin]]} {
            lappend unreached [get_full_name $pin]
        }
    }
    puts "UNREACHED [llength $unreached] [expr {[llength $unreached] ? [lindex $unreached 0] : "-"}]"
    puts "SESSION DONE"
    exit 0
}

try {
    # Inputs
    set database [setting CHECK_DB build/flow/8_final.odb]
    set sdc_files [dict create func [setting CHECK_SDC_FUNC constraints/karnali_func.sdc] \
        shift [setting CHECK_SDC_SHIFT constraints/karnali_shift.sdc]]
    set spef_files {}
    foreach corner $corners {
        dict set spef_files $corner [setting CHECK_SPEF_[string toupper $corner] build/flow/8_final_$corner.spef]
    }
    foreach file [concat [list $database] [dict values $sdc_files] [dict values $spef_files]] {
        if {![file readable $file]} {
            give_up "$file is missing"
        }
    }
    foreach tool {openroad timeout} {
        if {[auto_execok $tool] eq ""} {
            give_up "no $tool on the path"
        }
    }
    set timeout [setting CHECK_TIMEOUT 1800]
    set work [setting CHECK_WORK build/checks/clock_tree]
    file mkdir $work

    # Sessions
    set rows {}
    set unreached {}
    foreach mode $modes {
        foreach corner $corners {
            set start [clock seconds]
            set log $work/${mode}_$corner.log
            set ::env(CHECK_SESSION) [list $mode $corner]
            set ::env(CHECK_SDC) [dict get $sdc_files $mode]
            set ::env(CHECK_SPEF) [dict get $spef_files $corner]
            set status [catch {exec timeout $timeout openroad -no_init -no_splash -threads 4 -exit [info script] \
                >$log 2>@1} message]
            set output [read [set channel [open $log]]]
            close $channel
            if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
                give_up "$mode at $corner timed out after $timeout s"
            }
            set error [lsearch -inline [split $output \n] {SESSION ERROR*}]
            if {$error ne ""} {
                give_up "$mode at $corner: [string range $error 14 end]"
            }
            if {$status || ![regexp -line {^SESSION DONE$} $output]} {
                give_up "$mode at $corner ended without its figures, see $log"
            }
            if {![regexp -line {^UNREACHED (\d+) (\S+)$} $output -> count pin]} {
                give_up "$mode at $corner printed no count of unreached clock pins, see $log"
            }
            if {$count} {
                lappend unreached "$mode: $count register or macro clock pins get no clock at $corner, such as $pin"
            }
            foreach line [split $output \n] {
                if {![string match "CLOCK *" $line]} continue
                if {[llength $line] != 15 || ![regexp {^CLOCK \S+( \d+){5}( -?[\d.]+){4}( \S+){4}$} $line]} {
                    give_up "$mode at $corner printed an unparsed line: $line"
                }
                lappend rows [list $mode $corner {*}[lrange $line 1 end]]
            }
            puts [format "  %-5s %-7s %4d s" $mode $corner [expr {[clock seconds] - $start}]]
        }
    }
    unset ::env(CHECK_SESSION)

    # Table and limits
    set misses {}
    set clocks {}
    foreach row $rows {
        dict set clocks [lindex $row 0] [lindex $row 2] 1
    }
    foreach mode $modes {
        if {![dict exists $clocks $mode]} {
            give_up "$mode reported no clock"
        }
        foreach clock [dict keys [dict get $clocks $mode]] {
            set found [llength [lsearch -all -exact -index 2 [lsearch -all -inline -exact -index 0 $rows $mode] $clock]]
            if {$found != [llength $corners]} {
                give_up "$clock in $mode is missing at some corner"
            }
        }
    }
    puts ""
    puts [format "%-5s %-5s %-7s %6s %5s %5s %6s %9s %9s %9s %7s %7s" \
        mode clock corner pins fall gated macros unclocked "insert ps" "mean ps" "skew ps" "slew ps"]
    foreach row [lsort -index 0 [lsort -index 2 $rows]] {
        lassign $row mode corner clock pins falling gated macros unclocked insertion mean skew slew \
            latest_pin earliest_pin slew_pin unclocked_pin
        puts [format "%-5s %-5s %-7s %6d %5d %5d %6d %9d %9.1f %9.1f %7.1f %7.1f" \
            $mode $clock $corner $pins $falling $gated $macros $unclocked $insertion $mean $skew $slew]
        if {$unclocked} {
            lassign [split $unclocked_pin :] pin edge
            lappend misses "$mode $clock: $unclocked clock pins get no $edge edge at $corner, such as $pin"
        }
        if {$corner eq "slow" && $insertion > $limit_insertion} {
            lappend misses [format "%s %s: insertion %.1f ps at slow, over %.0f, at %s" $mode $clock $insertion $limit_insertion $latest_pin]
        }
        if {$skew > $limit_skew} {
            lappend misses [format "%s %s: skew %.1f ps at %s, over %.0f, from %s to %s" \
                $mode $clock $skew $corner $limit_skew $earliest_pin $latest_pin]
        }
        if {$corner eq "typical" && $slew > $limit_slew} {
            lappend misses [format "%s %s: slew %.1f ps at typical, over %.0f, at %s" $mode $clock $slew $limit_slew $slew_pin]
        }
    }
    set misses [concat $unreached $misses]
    puts ""
    puts [format "Limits: insertion at most %.0f ps at slow, skew at most %.0f ps at every corner, clock-pin slew at most %.0f ps at typical" \
        $limit_insertion $limit_skew $limit_slew]
    foreach miss $misses {
        puts "  $miss"
    }
    if {[llength $misses]} {
        give_up "[llength $misses] limits missed, first: [lindex $misses 0]"
    }
    puts "clock_tree PASS"
} on error {message} {
    give_up "stopped: $message"
}
