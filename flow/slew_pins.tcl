# Pins over the max slew limit, as the timer's violator report names them
#
# Shared by the routed slew stage (flow/eco_slew.tcl) and the flavour stage
# (flow/eco_flavour.tcl). A line of the report that is not understood stops the stage.

proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string first "(VIOLATED)" $line] < 0} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            error "slew: unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "slew: [llength $pins] slew violators read from the report,\
            [sta::max_slew_violation_count] counted"
    }
    return $pins
}

# The timer's pin for a name from the report, which prints names unescaped; brackets
# are escaped to match. Empty for a port.
proc slew_report_pin {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1} {
        return $pin
    }
    if {[llength [get_ports -quiet $pattern]] == 1} {
        return {}
    }
    error "slew: the report names $name, which matches [llength $pin] pins"
}
