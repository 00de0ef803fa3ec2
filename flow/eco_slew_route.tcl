# Routed ECO, third of three sessions: the changed nets routed in detail beside the kept
# wires, and the result extracted
#
# Used by the slew ECO (ECO_PREFIX=5_4_slew_eco, ECO_OUT=5_4_slew, the default) and the
# functional ECO (ECO_PREFIX=5_4_function_eco, ECO_OUT=5_4_function). Reads PREFIX.odb
# and PREFIX_guides.txt from the first two sessions (flow/eco_slew.tcl or
# flow/eco_function.tcl, then flow/eco_guides.tcl) and writes OUT.odb and OUT.spef,
# which the flavour stage (flow/eco_flavour.tcl) reads. MARKER_REPORT names the
# previous route's marker report (reports/5_3_hold_drc.rpt by default). Run with
# FLOW_CORNERS="slow fast".
#
# Unlike the hold ECO's route (flow/eco_route.tcl), every net that this ECO left alone
# keeps its wires, but for nets with a non-default rule beside the changed ones (below). That route could not keep them: the database it read had been written
# after an extraction, which encodes the wires again and loses shapes (r17, design review
# N15). This stage's database comes from a database written before any extraction, and
# the first session extracts nothing either.

source flow/setup.tcl
source flow/slacks.tcl
source flow/slew_pins.tcl
set prefix 5_4_slew_eco
if {[info exists ::env(ECO_PREFIX)]} {
    set prefix $::env(ECO_PREFIX)
}
set out_stage 5_4_slew
if {[info exists ::env(ECO_OUT)]} {
    set out_stage $::env(ECO_OUT)
}
open_stage $prefix
if {[llength $flow_corners] != 2} {
    error "run the ECO route with FLOW_CORNERS=\"slow fast\""
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the changed nets' guides
set in [open $flow_build/${prefix}_guides.txt]
set guided [dict create]
while {[gets $in line] >= 0} {
    lassign $line name layer_name via_name x0 y0 x1 y1 congested
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "slew route: net $name of the guide file is not in $prefix.odb"
    }
    if {[$net getWire] ne "NULL"} {
        error "slew route: net $name has a guide from the ECO but kept its wires"
    }
    if {![dict exists $guided $name]} {
        $net clearGuides
        dict set guided $name 1
    }
    set via_layer [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
    odb::dbGuide_create $net [$tech findLayer $layer_name] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}
close $in
set dbu [$block getDbUnitsPerMicron]

# nets routed again on their own guides, with their wires taken off
# - The hold route's last markers: a route that keeps their wires leaves them. In r26 the
#   hold route ended at two, a short of one net to VDD and a spacing violation to VSS on
#   M3, which sign-off's routing and lvs found in trial r27
#   (runs/r27_trial_without_slew.rst).
# - Pins without an access point: a route beside kept wires can stop on DRT-1231 on a
#   net that no ECO touched (r26: two SE pins far from the split net). The make rule
#   (scripts/route_attempts.sh) then lists the pins that the router named in
#   5_4_slew_access_pins.txt and runs this session again. With those nets unwired, trial
#   r28 routed past the round in which r26 had stopped (runs/r28_slew_route.rst).
# Clock nets and nets with a non-default rule keep their wires (sign-off judges them).
proc reroute_net {net why} {
    upvar 1 guided guided
    if {[$net getSigType] ne "SIGNAL" || [dict exists $guided [$net getName]]} {
        return 0
    }
    set clock [expr {[$net getNonDefaultRule] ne "NULL"}]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        puts "slew route: [$net getName] ($why) is a clock net or has a non-default rule, and keeps its wires"
        return 0
    }
    if {[llength [$net getGuides]] == 0} {
        error "slew route: [$net getName] ($why) has no guide to be routed again on"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    dict set guided [$net getName] 1
    puts "slew route: [$net getName] routed again: $why"
    return 1
}
# A marker's own nets, routed again alone, can come back to it: in trial r28 the short of
# _069344_ to VDD's via stack on M3 came back in every round, since the M3 tracks beside
# the stack were held by kept wires of other nets across the VDD rail. So every signal
# net with a wire within 0.2 um of a marker, on its layer or the next one up or down
# (a via by either of its layers), loses its wires too. (Trial r28 first took every net
# with a pin within 1 um, 108 nets, and the route then fell only slowly from 2,966
# markers.)
proc shape_levels {shape} {
    if {![$shape isVia]} {
        set level [[$shape getTechLayer] getRoutingLevel]
        return [list $level $level]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}
proc reroute_markers {marker_report why} {
    global guided block tech dbu
    set in [open $marker_report]
    set markers 0
    set marker_boxes {}
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[regexp {^\s*srcs:} $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "slew route: net $name of the markers of $why is not in the database"
                }
                reroute_net $net "on a marker of $why"
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
                -> x0 y0 x1 y1 layer_name]} {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "slew route: unknown layer in $marker_report: $line"
            }
            lappend marker_boxes [concat [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] \
                [$layer getRoutingLevel]]
        } elseif {[string trim $line] ne ""} {
            error "slew route: unread line in $marker_report: $line"
        }
    }
    close $in
    if {[llength $marker_boxes] != $markers} {
        error "slew route: $markers markers but [llength $marker_boxes] boxes in $marker_report"
    }
    puts "slew route: $why left $markers markers"
    if {$markers == 0} {
        return 0
    }
    set reach [expr {round(0.2 * $dbu)}]
    set reach_boxes [lmap box $marker_boxes {
        lassign $box x0 y0 x1 y1 level
        list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] $level
    }]
    set path_itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set span [expr {100 * $dbu}]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $guided [$net getName]]} continue
        # nets with no pin within 100 um of a marker have no wire near it either
        set close 0
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getBBox]
            foreach box $reach_boxes {
                lassign $box x0 y0 x1 y1 level
                if {[$cell xMax] >= $x0 - $span && [$cell xMin] <= $x1 + $span
                        && [$cell yMax] >= $y0 - $span && [$cell yMin] <= $y1 + $span} {
                    set close 1
                    break
                }
            }
            if {$close} break
        }
        if {!$close} continue
        set near 0
        $path_itr begin $wire
        while {!$near && [$path_itr getNextPath $path]} {
            while {!$near && [$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                lassign [shape_levels $shape] bottom top
                foreach box $reach_boxes {
                    lassign $box x0 y0 x1 y1 level
                    if {$top < $level - 1 || $bottom > $level + 1} continue
                    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {$near} {
            reroute_net $net "a wire within 0.2 um of a marker of $why"
        }
    }
    return $markers
}
set marker_report $flow_build/reports/5_3_hold_drc.rpt
if {[info exists ::env(MARKER_REPORT)]} {
    set marker_report $::env(MARKER_REPORT)
}
if {![file exists $marker_report]} {
    error "slew route: no marker report of the previous route ($marker_report)"
}
reroute_markers $marker_report "the previous route"
set access_file $flow_build/${out_stage}_access_pins.txt
if {[file exists $access_file]} {
    set in [open $access_file]
    while {[gets $in name] >= 0} {
        if {$name eq ""} continue
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "slew route: pin $name of $access_file is not a connected pin of the database"
        }
        reroute_net [$iterm getNet] "$name had no access point in an earlier attempt"
        # The router rips up kept wires beside its markers in later rounds and then finds
        # no access point for their pins: in r31 each attempt stopped on the SI pin of the
        # next flop up the same column. So the nets of every standard cell within 3 um go
        # too.
        set box [[$iterm getInst] getBBox]
        set reach [expr {3 * $dbu}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set other [$inst getBBox]
            if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach
                    || [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
            foreach other_iterm [$inst getITerms] {
                set net [$other_iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    reroute_net $net "a pin within 3 um of $name"
                }
            }
        }
    }
    close $in
}

# nets with a non-default rule beside the nets to route
# The router honours a non-default rule's spacing for the nets that it routes, not for
# kept wires: in trial r21 the changed nets were routed on M6 beside the kept wires of
# clock_trunk_root_net, whose rule doubles the spacing, and sign-off's routing rules
# found two M6 spacing violations there, with the router at 0 markers
# (runs/r21_slew_trunk_trial.rst). So a net with such a rule whose guide comes within
# 2 um of a changed net's guide on M6 or M7 loses its wires too and is routed again on
# its own guides. The flavour stage balances the trunk afterwards on the new extraction.
# This runs after every other net to route is chosen: in r29 two nets beside a hold-route
# marker, routed again, came onto M6 beside the kept wires of
# clock_trunk_scoreboard_1_net, and sign-off found four M6 spacing violations there
# (runs/r29_signoff.rst).
proc reroute_ndr_neighbours {} {
    global guided block dbu
    set ndr_reach [expr {2 * $dbu}]
    set changed_boxes {}
    foreach name [dict keys $guided] {
        foreach guide [[$block findNet $name] getGuides] {
            if {[[$guide getLayer] getName] ni {M6 M7}} continue
            set box [$guide getBox]
            lappend changed_boxes [list [expr {[$box xMin] - $ndr_reach}] [expr {[$box yMin] - $ndr_reach}] \
                [expr {[$box xMax] + $ndr_reach}] [expr {[$box yMax] + $ndr_reach}]]
        }
    }
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [dict exists $guided [$net getName]]} continue
        set near 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach other $changed_boxes {
                lassign $other x0 y0 x1 y1
                if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} continue
        if {[llength [$net getGuides]] == 0} {
            error "slew route: net [$net getName] has a non-default rule and no guide to be routed again on"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
    }
    puts "slew route: [llength $rerouted] nets with a non-default rule beside the changed nets routed again on their own guides: $rerouted"
    foreach name $rerouted {
        dict set guided $name 1
    }
}
reroute_ndr_neighbours

# every other net with pins to join keeps its wires
set unwired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $guided [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired] > 0} {
    error "slew route: [llength $unwired] nets with pins to join have neither wires nor a guide: [lrange $unwired 0 9]"
}
puts "slew route: [dict size $guided] nets to route; every other net keeps its wires"

set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $flow_build/reports
set marker_report $flow_build/reports/${out_stage}_drc.rpt
if {[dict size $guided] > 0} {
    detailed_route -save_guide_updates -verbose 1 -droute_end_iter 32 \
        -output_drc $marker_report -drc_report_iter_step 10
}

# marker passes
# A route that ends on a few markers is taken again from its own result: the markers'
# nets and every net with a wire within 0.2 um of them lose their wires, as for the
# previous route's markers above. In r30 the route ended on one marker, an M3 spacing
# violation to VDD's via stack at (98.8, 125.0) um, where the hold route had ended on two
# (runs/r30_signoff.rst). At most two passes, and none after a route that ended on more
# than 50 markers, which no pass of this kind would mend.
for {set pass 1} {$pass <= 2 && [file exists $marker_report]} {incr pass} {
    set guided [dict create]
    set markers [reroute_markers $marker_report "the route before pass $pass"]
    if {$markers == 0 || $markers > 50} break
    if {[dict size $guided] == 0} {
        puts "slew route: no signal net to route again on the markers"
        break
    }
    reroute_ndr_neighbours
    puts "slew route: pass $pass routes [dict size $guided] nets"
    set marker_report $flow_build/reports/${out_stage}_drc_pass$pass.rpt
    detailed_route -save_guide_updates -verbose 1 -droute_end_iter 32 \
        -output_drc $marker_report -drc_report_iter_step 10
}
write_db $flow_build/$out_stage.odb

# routed result, extracted; nothing is written after the extraction (flow/eco_route.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/$out_stage.spef
# SPEF before SDC, as sign-off reads them (see flow/eco_hold.tcl)
foreach corner $flow_corners {
    read_spef -corner $corner $flow_build/$out_stage.spef
}
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
report_slacks "slew ECO routed, extracted"
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set left [slew_violator_pins]
puts "slew route: slew violations [llength $left], capacitance violations [sta::max_capacitance_violation_count] routed, extracted, scan_en and scan_mode free"
foreach pin $left {
    puts "slew route: still over the slew limit: $pin"
}
set_case_analysis 0 [get_ports scan_mode]
report_slacks "slew ECO routed, extracted, scan_en free"
