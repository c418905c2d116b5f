# check-floorplan must reject a moved macro, a broken scan chain, a missing database and an unreadable one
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
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A"} {
        set net [[$inst findITerm Y] getNet]
    }
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
    }
}
write_db $work/broken_chain.odb

set garbage [open $work/unreadable.odb w]
puts $garbage "not a database"
close $garbage
file delete $work/missing.odb

set passed 0
set failed 0
foreach {label database expected} [list \
    "moved macro" $work/moved_macro.odb "[$moved getName]" \
    "broken chain" $work/broken_chain.odb "scan_in\[3\] does not reach" \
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
