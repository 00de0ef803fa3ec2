# Routed ECO, first of three sessions: slew, setup sizing, clock sinks moved to another
# leaf net of their branch, clock sinks far from their leaf buffer, and delay chains on
# the hold endpoints that repair left, all judged on the extracted parasitics of the
# detailed route
#
# Reads 5_2_routed.odb (routed, before the fillers) and writes 5_3_eco.odb, in which
# every net that the ECO leaves alone keeps the first route's guides, and every net that
# it changed has lost its wires and guides; their names go to 5_3_eco_nets.txt. The
# second session (flow/eco_guides.tcl) gives those nets guides from a global route of
# the whole design, and the third (flow/eco_route.tcl) routes every net in detail on
# its guide.
# Run with FLOW_CORNERS="slow fast".
#
# Until r12 this stage routed the whole design again from a new global route. That moved
# every net's slack: hold at FF came back from -2.1 ps after the chains to -23.1 ps on
# the project's extraction (runs/r12_release.rst), and in r14 the same full route undid
# a setup repair of -57.4 to +6.9 ps (runs/r14_routed_eco.rst). r14's three tries at an
# incremental global route over the first route's guides failed (maze rounds over 35
# minutes with the wires kept, changed nets routed on an empty grid with the guides
# loaded before -start_incremental, GRT-0183 with them loaded after it), so the global
# router is no longer asked to route incrementally: it routes the whole design in a
# scratch session, and only the changed nets' guides are taken from it.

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
# No estimate is loaded yet: repair_design and repair_timing then work on the extracted
# parasitics as they stand (EST-0027), where with an estimate loaded they would estimate
# every net again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_build/5_3_hold_input.spef
write_spef $spef
# The SPEF is read before the SDC, as sign-off reads them: the SDC's port budgets count
# from the register whose clock arrival is nearest the mean (at_mean_arrival), and that
# register is chosen when the SDC is read. Read the other way round, the choice was made
# without wire parasitics: r15's routed setup at SS read -1.3 ps in that order, and
# -11.1 ps on tgt0_bvalid to u_port0.busy with the SPEF read first, as sign-off read it
# (runs/r15_clean_eco.rst).
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
report_slacks "routed, extracted"

set before_master [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# the clock gates
# They are dont_touch from the timing-repair stage on; their SE pins sit on scan_en and
# are released for the slew repair, as in that stage.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# slew and capacitance on the extracted parasitics
# The only slew repair before this ran on placement estimates, and r12 was left with 498
# pins over 0.32 ns at SS, mostly the loads of BUFx2 cells with ten loads over about
# 76 um that had met the limit on the estimate (runs/r13_slew_and_notch.rst). scan_en
# and scan_mode are released so that their nets are repaired too; repair_design leaves a
# constant net alone.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
puts "eco: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count] before repair"
foreach inst $gates {
    $inst setDoNotTouch 0
}
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 10
foreach inst $gates {
    $inst setDoNotTouch 1
}
puts "eco: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count] after repair"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
report_slacks "after slew repair"

# setup by sizing
# Cells are resized and swapped to a faster threshold flavour on the extracted
# parasitics; no buffer is added or removed and no gate is cloned, so every net keeps
# its wire and its extraction. The margin allows for what follows the sizing: the slew
# repair's new nets, which the sizing sees without wires, and the detailed route. In
# r15 setup at SS went from +5.2 ps, with the new nets estimated, to -1.3 ps once routed
# on the kept guides and extracted (runs/r15_clean_eco.rst). In the r16 trial, sized to
# a margin of 15 ps, it went from +15.8 ps after the sizing to +10.3 ps with the new
# nets estimated and +0.9 ps routed: 14.9 ps in all. The margin is 25 ps, that loss
# and 10 ps to spare.
repair_timing -setup -setup_margin 25 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -repair_tns 100
report_slacks "after setup sizing"

# placement estimate for the new nets
# The estimate covers the nets that the slew repair made and the edits below will make,
# and the extraction is read again for the rest.
estimate_parasitics -placement
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
report_slacks "new nets estimated"

# clock sinks moved to another leaf net of their branch
# Sign-off holds every core_clk register on a port path within 62.5 ps of the mean
# clock arrival at SS. In r17 13 of 2242 missed it, worst u_port2.tick_seen at 65.1 ps
# behind the buffer that the step below gave it, 129.7 um from its leaf buffer
# (runs/r17_clean_eco.rst). A register clock pin that is either more than 100 um from
# its leaf buffer or, on a port path, more than 50 ps from the mean here is moved to a
# leaf net of the same branch (below the same regional gate, or the free-running
# branch), whose buffer lies within 80 um and whose nearest clock pin, within 30 um of
# the register, arrives closest to the mean. Each leaf net takes at most one such pin.
# The margin of 12.5 ps below the limit allows for the route that follows. No cell moves.
set core_mean [mean_clock_arrival core_clk slow]
set leaf_nets [dict create]
proc clock_leaf_walk {net branch} {
    set has_flop 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk ne "NULL"} {
                clock_leaf_walk $gclk [$inst getName]
            }
        } elseif {[string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set next $branch
            if {[$inst getName] eq "clock_free_branch"} {
                set next free
            }
            clock_leaf_walk $out $next
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
            set has_flop 1
        }
    }
    if {$has_flop && $branch ne "trunk"} {
        dict set ::leaf_nets [$net getName] $branch
    }
}
clock_leaf_walk [[$block findBTerm core_clk] getNet] trunk
# Registers on port paths, by instance name as the timer gives it; odb keeps the
# netlist's escapes (\[ \]), so they are dropped before a lookup.
set port_registers [port_register_names]
proc clock_sink_arrival {iterm} {
    set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [[$iterm getInst] getName]"
    }
    return $value
}
set leaf_driver [dict create]
set leaf_sinks [dict create]
set worst_port_offset 0.0
set port_sinks 0
dict for {name branch} $leaf_nets {
    set net [$block findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found dx dy
            dict set leaf_driver $name [list $dx $dy]
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [$iterm getAvgXY] found sx sy
        set arrival [clock_sink_arrival $iterm]
        lappend sinks [list $iterm $sx $sy $arrival]
        if {[dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
            incr port_sinks
            set worst_port_offset [expr {max($worst_port_offset, abs($arrival - $core_mean))}]
        }
    }
    dict set leaf_sinks $name $sinks
}
puts [format "eco: core_clk mean arrival %.1f ps at SS, %d leaf nets, %d port registers of %d, worst %.1f ps from the mean" \
    $core_mean [dict size $leaf_nets] $port_sinks [dict size $port_registers] $worst_port_offset]
set taken [dict create]
set moved_sinks 0
dict for {name branch} $leaf_nets {
    lassign [dict get $leaf_driver $name] dx dy
    foreach sink [dict get $leaf_sinks $name] {
        lassign $sink iterm sx sy arrival
        set far [expr {abs($sx - $dx) + abs($sy - $dy) > 100 * $dbu}]
        set port [dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]
        set offset [expr {abs($arrival - $core_mean)}]
        if {!$far && !($port && $offset > 50.0)} continue
        set best {}
        set best_offset 1e9
        dict for {other other_branch} $leaf_nets {
            if {$other eq $name || $other_branch ne $branch || [dict exists $taken $other]} continue
            lassign [dict get $leaf_driver $other] ox oy
            if {abs($sx - $ox) + abs($sy - $oy) > 80 * $dbu} continue
            set nearest 1e12
            set predicted {}
            foreach neighbour [dict get $leaf_sinks $other] {
                lassign $neighbour - nx ny narrival
                set distance [expr {abs($sx - $nx) + abs($sy - $ny)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set predicted $narrival
                }
            }
            if {$predicted eq "" || $nearest > 30 * $dbu} continue
            set other_offset [expr {abs($predicted - $core_mean)}]
            if {$other_offset < $best_offset} {
                set best $other
                set best_offset $other_offset
            }
        }
        if {$best eq "" || ($port && $best_offset > 40.0) || (!$far && $best_offset > $offset - 10.0)} {
            puts [format "eco: clock sink %s/CLK (%s, %.1f ps from the mean%s) has no better leaf net" \
                [[$iterm getInst] getName] $branch [expr {$arrival - $core_mean}] [expr {$far ? ", far" : ""}]]
            continue
        }
        $iterm disconnect
        $iterm connect [$block findNet $best]
        dict set taken $best 1
        incr moved_sinks
        puts [format "eco: clock sink %s/CLK (%s, %.1f ps from the mean%s) moved from %s to %s, about %.1f ps from it" \
            [[$iterm getInst] getName] $branch [expr {$arrival - $core_mean}] [expr {$far ? ", far" : ""}] \
            $name $best $best_offset]
    }
}
puts "eco: $moved_sinks clock sinks moved to another leaf net"
if {$moved_sinks > 0} {
    estimate_parasitics -placement
    foreach corner $flow_corners {
        read_spef -corner $corner $spef
    }
    report_slacks "after the clock sink moves"
}

# clock sinks far from their leaf buffer
# A leaf net of the free-running branch reached one flop 135 um away
# (u_port2.tick_seen, placed level with its tick_en pin), and its clock pin came to
# 106.6 ps of slew at TT against 60 (r12); the next farthest flop, 71 um from its leaf
# buffer, passed. Each register clock pin more than 100 um from its net's driver gets a
# buffer half way, on a net of its own. insert_buffer refuses
# clock nets (RSZ-3003), so the cells are made with odb as in the clock-tree stage.
set far_limit [expr {100 * $dbu}]
set clock_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set far_sinks 0
set far_entries {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    if {!$found} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} continue
        lassign [$iterm getAvgXY] found sx sy
        if {!$found} continue
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$distance <= $far_limit} continue
        set name eco_clock_$far_sinks
        set driver_arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        set buffer [odb::dbInst_create $block $clock_buffer_master $name]
        $buffer setLocation [expr {($sx + $dx) / 2}] [expr {($sy + $dy) / 2}]
        $buffer setPlacementStatus PLACED
        set sink_net [odb::dbNet_create $block ${name}_net]
        $sink_net setSigType CLOCK
        $iterm disconnect
        $iterm connect $sink_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $sink_net
        puts [format "eco: clock sink %s/%s %.1f um from %s, buffer %s half way" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$distance / double($dbu)}] \
            [[$driver getInst] getName] $name]
        lappend far_entries [list $iterm $buffer $driver $driver_arrival $dx $dy $sx $sy]
        incr far_sinks
    }
}
puts "eco: $far_sinks clock sinks buffered"
# The buffer's place and size are chosen by measurement. In r17 the BUFx4f half way
# brought u_port2.tick_seen to 65.1 ps after the mean at SS, against 62.5 for a port
# register. Each sink tries the buffer at a quarter, half and three quarters of the way
# in three sizes, on placement estimates: the delay from its leaf buffer's output to the
# pin is added to that output's extracted arrival, and the option nearest the mean
# clock arrival is kept among those whose pin slew at SS stays within 70 ps (r17's
# clock pins reached 55.6 ps at TT, against 60); with none within it, the one of least
# slew.
foreach entry $far_entries {
    lassign $entry iterm buffer driver driver_arrival dx dy sx sy
    set sink_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set best {}
    foreach fraction {0.25 0.5 0.75} {
        foreach size {BUFx4f BUFx6f BUFx12f} {
            $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            $buffer setLocation [expr {int($dx + $fraction * ($sx - $dx))}] [expr {int($dy + $fraction * ($sy - $dy))}]
            estimate_parasitics -placement
            set delay [expr {[get_property $sink_pin arrival_max_rise] - [get_property $driver_pin arrival_max_rise]}]
            set slew [get_property $sink_pin slew_max]
            set offset [expr {$driver_arrival + $delay - $core_mean}]
            puts [format "eco: clock sink %s, %s at %.2f of the way: %.1f ps after the mean, slew %.1f ps at SS" \
                [[$iterm getInst] getName] $size $fraction $offset $slew]
            set key [list [expr {$slew > 70.0}] [expr {$slew > 70.0 ? $slew : abs($offset)}]]
            if {$best eq "" || [lindex $best 0 0] > [lindex $key 0]
                    || ([lindex $best 0 0] == [lindex $key 0] && [lindex $best 0 1] > [lindex $key 1])} {
                set best [list $key $fraction $size $offset $slew]
            }
        }
    }
    lassign $best - fraction size offset slew
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    $buffer setLocation [expr {int($dx + $fraction * ($sx - $dx))}] [expr {int($dy + $fraction * ($sy - $dy))}]
    puts [format "eco: clock sink %s keeps %s at %.2f of the way: %.1f ps after the mean, slew %.1f ps at SS" \
        [[$iterm getInst] getName] $size $fraction $offset $slew]
}
if {$far_sinks > 0} {
    estimate_parasitics -placement
    foreach corner $flow_corners {
        read_spef -corner $corner $spef
    }
    report_slacks "after the clock sink buffers"
}

# delay chains
# scan_en is free here so that shift paths are judged too. On r08 the worst hold
# endpoints were target-port inputs captured by late leaf buffers, with hundreds of
# picoseconds of setup slack. Each endpoint with less than the margin of hold slack gets
# a chain of HB4 delay cells in front of its pin, one cell for each 40 ps missing up to
# the margin (about 42 ps a cell at FF), where its setup slack keeps 20 ps after 130 ps
# a cell at SS (95 to 146 ps were seen at SS, depending on the load).
# The margin allows for the detailed route that follows. In r15 only endpoints at -1 ps
# or worse were chained. The 62 endpoints that missed hold at FF after the route had
# none, and stood between -2.1 and +3.9 ps in this view after the chains; the worst fell
# by 7.6 ps, to -8.5 ps (runs/r15_clean_eco.rst). After r15's chains, 297 endpoints
# still lay below +10 ps in this view.
set hold_margin 10.0
unset_case_analysis [get_ports scan_en]
report_slacks "scan_en free"
set chain_cell [lindex [get_lib_cells HB4xp67_ASAP7_75t_R] 0]
# An endpoint with too little setup slack for HB4 cells gets a chain of the smallest
# hold buffer, HB1xp67: 14 to 18 ps at FF and 27 to 36 ps at SS into 0.7 to 1.4 fF
# (Liberty, 5 to 10 ps of input slew), counted as 15 ps at FF and 50 ps at SS with
# wire. In the r16 trial the worst routed hold miss at FF, -1.9 ps on
# u_log_fetch.words_left[31], was such an endpoint, with 128 ps of setup slack at SS:
# too little for one HB4 cell, enough for two HB1 cells.
set fine_cell [lindex [get_lib_cells HB1xp67_ASAP7_75t_R] 0]
# An endpoint whose worst hold path starts at an input port has a margin of 25 ps. In
# r17 the one routed hold miss, tgt2_rdata[67] to u_port2.r_data_seen[67] (-2.7 ps at
# FF), stood above the 10 ps margin here and lost over 12.7 ps in the route: a port
# path's budget counts from the register nearest the mean clock arrival, so a route that
# moves that register's clock, or the mean, moves every port path at once
# (runs/r17_clean_eco.rst).
set port_hold_margin 25.0
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max $port_hold_margin] {
    set start [get_full_name [get_property $path_end startpoint]]
    lappend short_ends [list [$path_end pin] [expr {[string first / $start] < 0 ? $port_hold_margin : $hold_margin}]]
}
set chains 0
set chain_cells 0
set fine_chains 0
set short_of_setup 0
set port_chains 0
foreach end $short_ends {
    lassign $end pin margin
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$hold_slack >= $margin} continue
    set cell $chain_cell
    set count [expr {int(ceil(($margin - $hold_slack) / 40.0))}]
    if {$setup_slack - 130.0 * $count < 20.0} {
        set cell $fine_cell
        set count [expr {int(ceil(($margin - $hold_slack) / 15.0))}]
        if {$setup_slack - 50.0 * $count < 20.0} {
            incr short_of_setup
            continue
        }
        incr fine_chains
    }
    if {$margin == $port_hold_margin} {
        incr port_chains
    }
    # insert_buffer appends a number to the names that it is given, so each new cell is
    # found as the driver of the pin that it now feeds
    set load $pin
    for {set i 0} {$i < $count} {incr i} {
        set name eco_hold_${chains}_$i
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
            -buffer_name $name -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
        incr chain_cells
    }
    incr chains
}
puts "eco: [llength $short_ends] short endpoints, $chains delay chains of $chain_cells cells ($fine_chains of HB1 cells, $port_chains on port paths), $short_of_setup left for want of setup slack"
report_slacks "after the chains, new nets estimated"

# incremental placement
# Every cell that was there before, at its old size, is locked, so that only the new and
# the resized cells move.
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed_cells
    }
}
puts "eco: $changed_cells cells new or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose


# nets that changed
# A net is changed when it is new, when its pins are not the ones it had, or when one
# of its cells is new, resized or moved. It loses its wires and its guides; every other
# net keeps both, and with them its extracted parasitics.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_master $name]
            || [dict get $before_master $name] ne [[$inst getMaster] getName]
            || [dict get $before_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set changed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {!$changed} continue
    lappend changed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
puts "eco: [dict size $moved] cells new, resized or moved; [llength $changed_nets] nets new or changed, unwired"
set out [open $flow_build/5_3_eco_nets.txt w]
foreach name $changed_nets {
    puts $out [list $name]
}
close $out
write_db $flow_build/5_3_eco.odb
