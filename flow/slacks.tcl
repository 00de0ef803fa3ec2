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
