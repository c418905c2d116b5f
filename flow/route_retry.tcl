# karnali: detailed routes that start again from their stage's input after DRT-1231
# Sourced after flow/common.tcl by the stages that route a routed database again

# Pins on which an earlier attempt's detailed route stopped without an access point (DRT-1231),
# as flow/route_attempts.sh passes them in ROUTE_ACCESS_PINS. The signal nets of these pins lose
# their wires along with the nets that the stage itself routes again.
proc access_pin_nets {} {
    if {![info exists ::env(ROUTE_ACCESS_PINS)] || ![file exists $::env(ROUTE_ACCESS_PINS)]} {
        return {}
    }
    set block [ord::get_db_block]
    set nets {}
    set file [open $::env(ROUTE_ACCESS_PINS)]
    foreach pin [split [string trim [read $file]] \n] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$slash < 0 || $inst eq "NULL"} {
            stage_error "$::env(ROUTE_ACCESS_PINS) names pin $pin, whose instance the database lacks"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            stage_error "$::env(ROUTE_ACCESS_PINS) names pin $pin, which its instance lacks"
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    close $file
    return $nets
}

# A detailed route that stops on DRT-1231 leaves the router's state unusable for a second
# detailed_route in the same session (in the run of b8f5e9b the second call routed the whole
# design from its guides, 45,929 markers in its first pass, and ended with 461). So the stage's
# process adds the pins to ROUTE_ACCESS_PINS and exits with code 3 without writing its database,
# and flow/route_attempts.sh starts the stage again from its input. Any other failure stops the
# stage.
proc detailed_route_or_retry {args} {
    set route [list detailed_route {*}$args]
    if {![catch {tee -variable route_output $route} message]} {
        return
    }
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_output] {
        # The router writes names as the database keeps them, brackets escaped.
        lappend pins $pin
    }
    if {![llength $pins] || ![info exists ::env(ROUTE_ACCESS_PINS)]} {
        stage_error "detailed route: $message"
    }
    set file [open $::env(ROUTE_ACCESS_PINS) a]
    puts $file [join $pins \n]
    close $file
    puts "detailed route stopped on [llength $pins] pins without an access point: $pins"
    exit 3
}
