# Worst clock-gating checks of the six regional gates, one mode and one corner a session

source flow/setup.tcl
if {[llength $flow_corners] != 1} {
    error "report one corner a session, not $flow_corners"
}
set mode $::env(GATE_MODE)
read_db $::env(GATE_DB)
design_settings
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)

# gate pins
# Each gate has its enable on ENA and scan_en on SE. A pin with no timed path, such as
# SE under the case analysis of either mode, is listed as such rather than as a slack.
set regions {fetch scoreboard port0 port1 port2 port3}
set rows 0
puts [format "%-11s %-4s %-5s %10s  %s" gate pin check "slack (ps)" "startpoint"]
foreach region $regions {
    set gate [get_cells -quiet u_clock_control.u_cg_${region}.*]
    set gate [lsearch -inline -all [lmap cell $gate {
        expr {[string match ICG* [get_property $cell ref_name]] ? [get_full_name $cell] : ""}
    }] ?*]
    if {[llength $gate] != 1} {
        error "expected one ICG cell for $region, found [llength $gate]"
    }
    foreach pin_name {ENA SE} {
        set pin [get_pins $gate/$pin_name]
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
            if {[llength $ends] == 0} {
                puts [format "%-11s %-4s %-5s %10s  %s" $region $pin_name $check -- "no timed path"]
                continue
            }
            set path_end [lindex $ends 0]
            puts [format "%-11s %-4s %-5s %10.1f  %s" $region $pin_name $check \
                [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
            incr rows
        }
    }
}
puts "$rows timed checks, mode $mode, corner $flow_corners"
