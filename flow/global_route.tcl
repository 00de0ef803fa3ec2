# Global routing of the repaired design, with the clock's upper levels on M6 and M7

source flow/setup.tcl
source flow/slacks.tcl
open_stage 4_2_timing_repair

# The router takes its clock nets from the timing graph, so the clocks come first.
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]

# layers
# Signals use M2 to M7. A clock net that drives only buffers and gates (the trunk, the
# gate drivers and the upper levels of the leaf trees) takes the clock range, M6 and
# M7; a net into flop or SRAM clock pins is routed as a signal. The trunk's nets also
# carry the double width and spacing rule of the trunk stage.
set_routing_layers -signal M2-M7 -clock M6-M7

# Every layer keeps a quarter of its tracks for the detailed router, except M6 and M7.
# A first route left 184 gcells over by one track, all on M6 and M7 above the port 2
# and port 3 SRAMs, where the lower layers are blocked and the straps take their share,
# while M6 and M7 were only 28% and 4% used overall. A tenth kept for the detailed
# router still overflowed after 40 rounds; with none it routes clean in five.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

file mkdir $flow_build/reports
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $flow_build/reports/5_1_global_route_congestion.rpt

# antennas
# The kit's LEF gives no antenna rules, so this reports no violation by construction; it
# runs so that a kit with rules would stop here.
check_antennas -report_file $flow_build/reports/5_1_antennas.rpt

# timing on the routed estimate
estimate_parasitics -global_routing
report_slacks "global route"
report_checks -path_delay max -digits 1 -corner slow > $flow_build/reports/5_1_global_route_timing.rpt
report_checks -path_delay min -digits 1 -corner fast >> $flow_build/reports/5_1_global_route_timing.rpt

write_guides $flow_build/5_1_global_route.guide
write_db $flow_build/5_1_global_route.odb
