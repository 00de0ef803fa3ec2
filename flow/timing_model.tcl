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
# write_timing_model counts an input's driving cell into every arc from that input (about
# 25 ps of the clock port's own buffer), which would give the neighbours an optimistic hold
# view. The model is written from a copy of the functional SDC without set_driving_cell.
set model_sdc $flow_build/6_final_model_$corner.sdc
set in [open constraints/samburu_rpe_func.sdc]
set out [open $model_sdc w]
set dropped 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $in
close $out
if {$dropped != 1} {
    error "expected one set_driving_cell line in the functional SDC, found $dropped"
}
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $flow_build/6_final.spef

# The model's clock arcs carry the tree's insertion delay, which the neighbours balance to.
report_clock_latency -clock core_clk -digits 1
write_timing_model -library_name samburu_rpe_$corner $flow_build/6_final_$corner.lib
