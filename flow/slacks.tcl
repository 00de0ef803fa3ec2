# Slack summary at every loaded corner, for the stages after the clock tree

proc report_slacks {title} {
    foreach corner $::flow_corners {
        set option {}
        if {[llength $::flow_corners] > 1} {
            set option [list -corner $corner]
        }
        puts [format "%-32s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" $title $corner \
            [sta::worst_slack {*}$option -max] [sta::total_negative_slack {*}$option -max] \
            [sta::worst_slack {*}$option -min] [sta::total_negative_slack {*}$option -min]]
    }
}

# Registers on port paths: those that a data input reaches and those that reach an
# output, by instance name as the timer gives it (a dict with a key for each)
proc port_register_names {} {
    set names [dict create]
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^scan_(en|mode)$} [get_full_name $port]]} {
            lappend data_inputs $port
        }
    }
    foreach pin [concat [sta::get_fanout -from $data_inputs -endpoints_only -flat] \
            [sta::get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
    return $names
}
