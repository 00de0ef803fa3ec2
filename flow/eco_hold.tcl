# Hold ECO: delay chains on the hold endpoints that repair left, judged on the extracted
# parasitics of the detailed route
#
# Reads 5_2_routed.odb (routed, before the fillers) and writes 5_3_hold.odb, routed
# again and filled, which the final stage reads. Run with FLOW_CORNERS="slow fast".

source flow/setup.tcl
source flow/slacks.tcl
source flow/net_names.tcl
open_stage 5_2_routed
if {[llength $flow_corners] != 2} {
    error "run the hold ECO with FLOW_CORNERS=\"slow fast\""
}
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "[rename_clashing_nets $block] nets renamed"

# extracted timing
# The placement estimate comes first, so that the edits below can estimate the nets
# that they make, and the extracted parasitics then replace it for every other net.
# No repair command runs here: repair_timing estimates every net again when it starts.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_build/5_3_hold_input.spef
write_spef $spef
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
report_slacks "routed, extracted"
unset_case_analysis [get_ports scan_en]
report_slacks "routed, extracted, scan_en free"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# delay chains
# On r08 the worst hold endpoints are target-port inputs captured by late leaf buffers, with
# hundreds of picoseconds of setup slack. Each short endpoint gets a chain of HB4 delay
# cells in front of its pin, one cell for each 40 ps missing with 10 ps to spare (about
# 42 ps a cell at FF), where its setup slack keeps 20 ps after 130 ps a cell at SS (95
# to 146 ps were seen at SS, depending on the load).
set chain_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_R] 0]
set short_pins [lmap path_end [find_timing_paths -path_delay min -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max -1.0] { $path_end pin }]
set chains 0
set chain_cells 0
set short_of_setup 0
foreach pin $short_pins {
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$hold_slack >= 0} continue
    set count [expr {int(ceil((-$hold_slack + 10.0) / 40.0))}]
    if {$setup_slack - 130.0 * $count < 20.0} {
        incr short_of_setup
        continue
    }
    # insert_buffer appends a number to the names that it is given, so each new cell is
    # found as the driver of the pin that it now feeds
    set load $pin
    for {set i 0} {$i < $count} {incr i} {
        set name eco_hold_${chains}_$i
        insert_buffer -buffer_cell $chain_cell -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name $name -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        incr chain_cells
    }
    incr chains
}
puts "eco: [llength $short_pins] short endpoints, $chains delay chains of $chain_cells cells, $short_of_setup left for want of setup slack"

report_slacks "after the chains, new nets estimated"

# With no chain to place the route stands as it is; otherwise the new cells are placed
# and the design is routed again.
if {$chain_cells > 0} {
    # incremental placement
    # Every cell that was there before is locked, so that only the new cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # routing again
    # Kept wires beside new cells broke the detailed route's connectivity in the first
    # ECO's fourth try (r08), so every signal net is routed again.
    set unwired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: $unwired nets unwired"
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.0
    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $flow_build/reports/5_3_hold_congestion.rpt
    estimate_parasitics -global_routing
    report_slacks "global route"

    file mkdir $flow_build/reports
    detailed_route -save_guide_updates -verbose 1 -droute_end_iter 16 \
        -output_drc $flow_build/reports/5_3_hold_drc.rpt -drc_report_iter_step 10
}
write_db $flow_build/5_3_hold_routed.odb

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose

write_db $flow_build/5_3_hold.odb

# routed result, extracted
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/5_3_hold.spef
foreach corner $flow_corners {
    read_spef -corner $corner $flow_build/5_3_hold.spef
}
set_case_analysis 0 [get_ports scan_en]
report_slacks "hold ECO routed, extracted"
unset_case_analysis [get_ports scan_en]
report_slacks "hold ECO routed, extracted, scan_en free"
