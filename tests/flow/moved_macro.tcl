# check-floorplan must reject a moved macro, a broken scan chain, a branched one, a missing database
# and an unreadable one
source flow/settings.tcl
set build $::env(FLOW_BUILD)
set work $build/tests
file mkdir $work

# Fault: a name macro pushed 20 um east into its channel
read_db $build/5_place.odb
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $name_macro 0]} {
        set moved $inst
        break
    }
}
set box [$moved getBBox]
set step [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$box xMin] + $step}] [$box yMin]
$moved setPlacementStatus FIRM
write_db $work/moved_macro.odb

# Fault: chain 3 cut after its first flop
$moved setPlacementStatus PLACED
$moved setLocation [$box xMin] [$box yMin]
$moved setPlacementStatus FIRM
set block [ord::get_db_block]

# The scan inputs that a net reaches, directly or through buffers
proc scan_inputs {net} {
    set nets [list $net]
    set found {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $iterm
            } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set first [[lindex [scan_inputs [[$block findBTerm {scan_in[3]}] getNet]] 0] getInst]
set second [lindex [scan_inputs [[$first findITerm QN] getNet]] 0]
set second_net [$second getNet]
$second disconnect
write_db $work/broken_chain.odb

# Fault: chain 4's first flop also drives the scan input of chain 3's first flop
$second connect $second_net
set first_si [$first findITerm SI]
set first_si_net [$first_si getNet]
$first_si disconnect
set other [[lindex [scan_inputs [[$block findBTerm {scan_in[4]}] getNet]] 0] getInst]
$first_si connect [[$other findITerm QN] getNet]
write_db $work/branched_chain.odb
$first_si disconnect
$first_si connect $first_si_net

set garbage [open $work/unreadable.odb w]
puts $garbage "not a database"
close $garbage
file delete $work/missing.odb

set passed 0
set failed 0
foreach {label database expected} [list \
    "moved macro" $work/moved_macro.odb "[$moved getName]" \
    "broken chain" $work/broken_chain.odb "scan_in\[3\] does not reach" \
    "branched chain" $work/branched_chain.odb "chain scan_out\[4\] branches to 2 scan inputs" \
    "missing database" $work/missing.odb "is missing" \
    "unreadable database" $work/unreadable.odb "unreadable"] {
    set status [catch {exec env FLOW_CHECK_DB=$database FLOW_BUILD=$build \
        openroad -no_init -no_splash -exit flow/check_floorplan.tcl} output]
    if {$status && [string first $expected $output] >= 0} {
        puts "caught: $label"
        puts [join [lrange [lsearch -all -inline -not [split $output \n] {*INFO*}] 0 4] \n]
        incr passed
    } else {
        puts "missed: $label\n$output"
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
