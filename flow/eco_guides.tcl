# Routed ECO, second session: guides for the nets that an ECO changed
#
# Used by the hold ECO (ECO_PREFIX=5_3_eco, the default) and the slew ECO
# (ECO_PREFIX=5_4_slew_eco). Reads PREFIX.odb and PREFIX_nets.txt from the ECO's first
# session (flow/eco_hold.tcl, flow/eco_slew.tcl) and writes PREFIX_guides.txt, the
# global-route guides of the changed nets; this session's database is thrown away.
# Every wire is removed here and the whole design is routed globally with the
# global-route stage's layers and adjustments, so each changed net's guide is found on a
# grid that holds every other net's usage. r14 showed why a scratch route is needed:
# with the kept wires counted as obstructions on top of their usage, the incremental
# route of 1,604 changed nets stayed in its maze rounds for over 35 minutes, and with no
# other usage loaded the changed nets went straight through the crowded middle of the L,
# where the detailed route then left 916 markers.

source flow/setup.tcl
set prefix 5_3_eco
if {[info exists ::env(ECO_PREFIX)]} {
    set prefix $::env(ECO_PREFIX)
}
open_stage $prefix
set block [ord::get_db_block]
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco guides: $unwired nets unwired in this session's copy"

# as in the global-route stage (flow/global_route.tcl)
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
file mkdir $flow_build/reports
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $flow_build/reports/${prefix}_guides_congestion.rpt

set in [open $flow_build/${prefix}_nets.txt]
set names [split [string trim [read $in]] "\n"]
close $in
set out [open $flow_build/${prefix}_guides.txt w]
set guides 0
set unguided 0
foreach line $names {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco guides: changed net $name is not in $prefix.odb"
    }
    set net_guides [$net getGuides]
    if {[llength $net_guides] == 0} {
        # a net with one pin or none needs no route
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco guides: changed net $name has no guide"
        }
        incr unguided
        continue
    }
    foreach guide $net_guides {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $out [list $name [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        incr guides
    }
}
close $out
puts "eco guides: [llength $names] changed nets, $guides guides written, $unguided with one pin"
