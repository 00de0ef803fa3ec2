# Liberty timing model of the routed block at one corner (FLOW_CORNERS holds one name).
# Each corner is written in a session of its own: with both corners loaded, the fast
# view would take the slow corner's clock-to-output delays.

source flow/setup.tcl
if {[llength $flow_corners] != 1} {
    error "write one corner a session, not $flow_corners"
}
set corner [lindex $flow_corners 0]
open_stage 6_final
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_build/6_final.spef

# The model's clock arcs carry the tree's insertion delay, which the neighbours balance to.
report_clock_latency -clock core_clk -digits 1
write_timing_model -library_name samburu_rpe_$corner $flow_build/6_final_$corner.lib
