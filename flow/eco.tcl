# ECO on the routed design: pclk tree, scan_en repair, port buffers and the trunk's width
#
# Reads 5_2_routed.odb (routed, before the fillers) and writes 5_3_eco.odb, routed again
# and filled, which the final stage reads. Run with FLOW_CORNERS="slow fast".
#
# A repair of setup and hold on the extracted parasitics was tried here first and is
# left out (r08): repair_timing estimates every net again from placement when it starts,
# so it judged the extracted -114.3 ps of setup as +9.6 ps. Without an estimate it
# crashed in the global router's callbacks, and with the router's incremental mode it
# stopped on the routes that it had read (RSZ-0074, GRT-0703). Kept wires next to new
# cells then broke the detailed route (checkConnectivity, then a crash), so every
# signal net is routed again.

source flow/setup.tcl
source flow/slacks.tcl
source flow/net_names.tcl
open_stage 5_2_routed
if {[llength $flow_corners] != 2} {
    error "run the ECO with FLOW_CORNERS=\"slow fast\""
}
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "[rename_clashing_nets $block] nets renamed"

set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slacks "routed, placement estimates"

# the cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# pclk tree
# The clock stages build trees under core_clk only, so the pclk port drove its 94 flops
# on one net, and sign-off read slews of up to 0.36 ns at their clock pins against
# 0.32 (r07). The net gets a tree of the leaf trees' buffer. The tree builder's dummy
# loads crashed it here (placeDummyCell), so it goes without.
set pclk_net [[$block findBTerm pclk] getNet]
puts "eco: pclk net [$pclk_net getName] with [llength [$pclk_net getITerms]] pins"
clock_tree_synthesis -clk_nets [$pclk_net getName] -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list BUFx12f_ASAP7_75t_SL -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew and capacitance
# With scan_en free, its net to the clock gates' and flops' SE pins is no longer a
# constant, and repair_design buffers it: sign-off read 0.51 ns of slew there (r07).
# The clock gates are dont_touch since the timing repair stage, which also bars a
# buffer in front of their SE pins (ODB-1211), so they are released for this repair.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend gates $inst
    }
}
repair_design
foreach inst $gates {
    $inst setDoNotTouch 1
}
puts "eco: [llength $gates] clock gates released for repair_design"

# port buffers
# Sign-off wants a buffer between each port and the logic (r07: 57 port groups met
# logic directly). Each such port's net is buffered at the port: an input's loads go
# behind the buffer, and an output's driver feeds the buffer with everything it drove.
# A port that meets only buffers, inverters, delay cells or registers is left alone.
# The buffer is a BUFx4f, as strong as the driving cell that the SDC gives the inputs.
proc buffer_like {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc register_like {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
set port_buffer_cell [lindex [get_lib_cells BUFx4f_ASAP7_75t_SL] 0]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk pclk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![buffer_like $inst] && ![register_like $inst]} { set bare 1 }
    }
    if {!$bare} continue
    set name eco_port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    lassign [[lindex [$bterm getBPins] 0] getBoxes] box
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name $name -net_name ${name}_net -location $location
    incr port_buffers
}
puts "eco: $port_buffers port buffers"
estimate_parasitics -placement
report_slacks "after the edits, placement estimates"

# changed cells
set new_count 0
set resized_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr new_count
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized_count
    }
}
puts "eco: $new_count cells added, $resized_count resized"

# incremental placement
# Every cell that was there before is locked, so that only the new and resized cells
# move into the gaps.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# trunk rule
# The detailed route gave the trunk twice the minimum width on M6 and M7, and the kit's
# deck forbids a width that is an even multiple of the minimum on those layers
# (M6.W.3 and M7.W.3: 10 markers on trunk jogs in the r07 sign-off run, which read 180
# of 896 windows). The trunk keeps twice the spacing and takes three times the width,
# which is more than the plan's double width and an odd multiple.
create_ndr -name clock_trunk_odd -spacing {M6:M7 *2} -width {M6:M7 *3}
set trunk_nets 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk_upper"} {
        assign_ndr -ndr clock_trunk_odd -net [$net getName]
        incr trunk_nets
    }
}
puts "eco: $trunk_nets trunk nets take the odd-width rule"

# routing again
# Every signal wire is removed, and the design is routed with the settings of the
# routing stages.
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
    -congestion_report_file $flow_build/reports/5_3_eco_congestion.rpt
estimate_parasitics -global_routing
report_slacks "global route"

file mkdir $flow_build/reports
detailed_route -save_guide_updates -verbose 1 -droute_end_iter 16 \
    -output_drc $flow_build/reports/5_3_eco_drc.rpt -drc_report_iter_step 10
write_db $flow_build/5_3_routed.odb

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose

write_db $flow_build/5_3_eco.odb
