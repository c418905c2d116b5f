# The flow must stop on a constraint that matches nothing, an unconstrained endpoint,
# an unconnected supply pin and an illegal macro placement
set build $::env(FLOW_BUILD)
file mkdir $build/tests

set passed 0
set failed 0
foreach {fault expected} {
    unmatched "reads with warnings"
    unconstrained "unconstrained"
    supply "supply pins are unconnected"
    macro "illegal macro placement"
} {
    set status [catch {exec env FLOW_FAULT=$fault FLOW_BUILD=$build \
        openroad -no_init -no_splash -exit tests/flow/plant_fault.tcl} output]
    set message [lsearch -inline [split $output \n] {FLOW ERROR*}]
    if {$status && [string first $expected $output] >= 0} {
        puts "caught: $fault: $message"
        incr passed
    } else {
        puts "missed: $fault\n$output"
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
