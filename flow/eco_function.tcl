# Functional ECO on the routed layout base, first of three sessions: the RTL change since
# the layout's RTL, made in its netlist with new buffers and gates, and the changed
# nets unwired
#
# Reads the base's routed slew stage (LAYOUT_BASE_BUILD/5_4_slew.odb and .spef) and its
# synthesized netlist (LAYOUT_BASE_BUILD/1_synth.v), and this build's 1_synth.v of the
# RTL now. flow/eco_function_edits.py finds the edits in the layout's netlist. Writes
# 5_4_function_eco.odb and 5_4_function_eco_nets.txt for the guides session
# (flow/eco_guides.tcl with ECO_PREFIX=5_4_function_eco) and the route session
# (flow/eco_slew_route.tcl with ECO_PREFIX=5_4_function_eco). Run with
# FLOW_CORNERS="slow fast".
#
# Clear pins. Each gate pin where the old clear entered a changed register's logic goes
# to the core reset or its inverse, in groups of at most eight pins within 20 um of the
# group's first pin. (In r31's third try, groups of the eight nearest pins at any
# distance left 9 pins over the slew limit behind one BUFx2.) Each group gets a BUFx4,
# or an INVx4 for the inverse, at its centre. Groups near each other share a BUFx4 hub,
# fed from the reset net with a pin nearest to it, and no reset net feeds more than two
# hubs. (Fed straight from the reset nets, the group buffers left those nets over the
# slew limit: in the fourth try two pins on net3656 behind wire3657, in the sixth 23,
# 13 of them on _099886_ behind a BUFx2, each reset net being routed again whole.)
# Lost count. The term replay_start & reset_n & lose (lose = accept & full & !pop) is
# ORed into the D pins of div_lost[0] and div_overflow.
# STATUS edge. The D pin of the register that holds the last div_overflow level is
# ANDed with replay_start's inverse.

source flow/setup.tcl
source flow/slacks.tcl
if {[llength $flow_corners] != 2} {
    error "run the functional ECO with FLOW_CORNERS=\"slow fast\""
}
set base_build $::env(LAYOUT_BASE_BUILD)
read_db $base_build/5_4_slew.odb
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $flow_corners {
    read_spef -corner $corner $base_build/5_4_slew.spef
}
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
report_slacks "layout base, routed, extracted"

# edits
write_verilog $flow_build/5_4_function_layout.v
exec $::env(PYTHON_EXE) flow/eco_function_edits.py $flow_build/5_4_function_layout.v \
    $base_build/1_synth.v $flow_build/1_synth.v $flow_build/5_4_function_edits.txt >@ stdout 2>@ stderr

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
    dict set before_nets [$net getName] [net_pins $net]
}

set sources [dict create]
set pin_edits {}
set named_nets [dict create]
set lost_flops {}
set seen_flops {}
set in [open $flow_build/5_4_function_edits.txt]
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    switch [lindex $fields 0] {
        source { dict lappend sources [lindex $fields 1] [lindex $fields 2] }
        pin { lappend pin_edits [lrange $fields 1 3] }
        net { dict set named_nets [lindex $fields 1] [lindex $fields 2] }
        lost { lappend lost_flops [lindex $fields 1] }
        seen { lappend seen_flops [lindex $fields 1] }
        default { error "eco: unread line in 5_4_function_edits.txt: $line" }
    }
}
close $in

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# the net of a kind with a pin nearest to (x, y), so that the new load lengthens it least,
# among those that feed fewer than two new cells
set source_loads [dict create]
proc nearest_source {kind x y} {
    set best ""
    set best_distance 0
    foreach name [dict get $::sources $kind] {
        if {[dict exists $::source_loads $name] && [dict get $::source_loads $name] >= 2} continue
        set net [find_net $name]
        if {[$net getFirstOutput] eq "NULL"} {
            error "eco: source net $name has no driving cell"
        }
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: every $kind net feeds two new cells already"
    }
    dict incr ::source_loads [$best getName]
    return $best
}
set new_cells 0
proc add_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name of $master not made"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::new_cells
    return $inst
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# clear pins, in groups
set old_nets [dict create]
foreach edit $pin_edits {
    lassign $edit inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not a connected pin"
    }
    dict set old_nets $inst_name/$pin [[$iterm getNet] getName]
}
set groups {}
foreach kind {reset_n reset} {
    set left {}
    foreach edit $pin_edits {
        lassign $edit inst_name pin edit_kind
        if {$edit_kind eq $kind} {
            set inst [find_inst $inst_name]
            lappend left [list $inst $pin {*}[centre $inst]]
        }
    }
    set group_index 0
    set group_reach [expr {20 * $dbu}]
    while {[llength $left] > 0} {
        set left [lsort -integer -index 2 $left]
        lassign [lindex $left 0] - - sx sy
        set by_distance [lsort -integer -index 4 [lmap item $left {
            lassign $item inst pin x y
            list $inst $pin $x $y [expr {abs($x - $sx) + abs($y - $sy)}]
        }]]
        set members {}
        set others {}
        foreach item $by_distance {
            if {[llength $members] < 8 && [lindex $item 4] <= $group_reach} {
                lappend members $item
            } else {
                lappend others [lrange $item 0 3]
            }
        }
        set left $others
        set cx 0
        set cy 0
        foreach item $members {
            incr cx [lindex $item 2]
            incr cy [lindex $item 3]
        }
        set cx [expr {$cx / [llength $members]}]
        set cy [expr {$cy / [llength $members]}]
        lappend groups [list eco_${kind}_$group_index $kind $cx $cy $members]
        incr group_index
    }
}

# hubs
# The groups near each other, at most six within 60 um of the first, share a BUFx4 hub,
# so that each reset net gains a load only near its own pins and the longer runs are
# driven by the hubs.
set hub_reach [expr {60 * $dbu}]
set hub_index 0
set left [lsort -integer -index 2 $groups]
while {[llength $left] > 0} {
    lassign [lindex $left 0] - - sx sy
    set hub_groups {}
    set others {}
    foreach group [lsort -integer -index 5 [lmap group $left {
        lassign $group - - x y
        list {*}$group [expr {abs($x - $sx) + abs($y - $sy)}]
    }]] {
        if {[llength $hub_groups] < 6 && [lindex $group 5] <= $hub_reach} {
            lappend hub_groups [lrange $group 0 4]
        } else {
            lappend others [lrange $group 0 4]
        }
    }
    set left [lsort -integer -index 2 $others]
    set hx 0
    set hy 0
    foreach group $hub_groups {
        incr hx [lindex $group 2]
        incr hy [lindex $group 3]
    }
    set hx [expr {$hx / [llength $hub_groups]}]
    set hy [expr {$hy / [llength $hub_groups]}]
    set hub [add_cell eco_reset_hub_$hub_index BUFx4_ASAP7_75t_R $hx $hy]
    set source [nearest_source reset_n $hx $hy]
    connect $hub A $source
    set hub_net [odb::dbNet_create $block eco_reset_hub_${hub_index}_net]
    connect $hub Y $hub_net
    puts [format "eco: eco_reset_hub_%d at (%.1f, %.1f) um from %s feeds %d groups" $hub_index \
        [expr {$hx / double($dbu)}] [expr {$hy / double($dbu)}] [$source getName] [llength $hub_groups]]
    foreach group $hub_groups {
        lassign $group name kind cx cy members
        set buffer [add_cell $name [dict get {reset_n BUFx4_ASAP7_75t_R reset INVx4_ASAP7_75t_R} $kind] $cx $cy]
        connect $buffer A $hub_net
        set group_net [odb::dbNet_create $block ${name}_net]
        connect $buffer Y $group_net
        set spread 0
        foreach item $members {
            lassign $item inst pin x y
            connect $inst $pin $group_net
            set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
        }
        puts [format "eco: %s at (%.1f, %.1f) um drives %d pins within %.1f um" $name \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $members] [expr {$spread / double($dbu)}]]
    }
    incr hub_index
}

# lost count
set cx 0
set cy 0
foreach name $lost_flops {
    lassign [centre [find_inst $name]] x y
    incr cx $x
    incr cy $y
}
set cx [expr {$cx / [llength $lost_flops]}]
set cy [expr {$cy / [llength $lost_flops]}]
set lose_n [add_cell eco_lost_lose_n OR3x1_ASAP7_75t_R $cx $cy]
connect $lose_n A [find_net [dict get $named_nets not_full]]
connect $lose_n B [find_net [dict get $named_nets not_accept]]
connect $lose_n C [find_net [dict get $named_nets pop]]
set lose_n_net [odb::dbNet_create $block eco_lost_lose_n_net]
connect $lose_n Y $lose_n_net
set start [add_cell eco_lost_start NOR3x1_ASAP7_75t_R $cx $cy]
connect $start A $lose_n_net
connect $start B [nearest_source replay_n $cx $cy]
connect $start C [nearest_source reset $cx $cy]
set start_net [odb::dbNet_create $block eco_lost_start_net]
connect $start Y $start_net
set index 0
foreach name $lost_flops {
    set flop [find_inst $name]
    set old_d [[$flop findITerm D] getNet]
    lassign [centre $flop] x y
    set gate [add_cell eco_lost_d_$index OR2x2_ASAP7_75t_R $x $y]
    connect $gate A $old_d
    connect $gate B $start_net
    set d_net [odb::dbNet_create $block eco_lost_d_${index}_net]
    connect $gate Y $d_net
    connect $flop D $d_net
    puts "eco: $name takes the lost term through eco_lost_d_$index"
    incr index
}

# STATUS edge of div_overflow
if {[llength $seen_flops] != 1} {
    error "eco: [llength $seen_flops] registers of the div_overflow level in the edits, one expected"
}
set flop [find_inst [lindex $seen_flops 0]]
set old_d [[$flop findITerm D] getNet]
lassign [centre $flop] x y
set gate [add_cell eco_seen_d AND2x2_ASAP7_75t_R $x $y]
connect $gate A $old_d
connect $gate B [nearest_source replay_n $x $y]
set d_net [odb::dbNet_create $block eco_seen_d_net]
connect $gate Y $d_net
connect $flop D $d_net
puts "eco: [$flop getName] takes replay_start's inverse through eco_seen_d"

# cells left without loads
# Starting from the nets that lost pins, a cell whose outputs no longer reach a pin goes,
# and so on up its inputs.
set work {}
foreach edit $pin_edits {
    lappend work [dict get $old_nets [lindex $edit 0]/[lindex $edit 1]]
}
set removed {}
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} continue
    set outputs_read 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set outputs_read 1
        }
    }
    if {$outputs_read} continue
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[$iterm isOutputSignal]} {
            odb::dbNet_destroy $pin_net
        } else {
            lappend work [$pin_net getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] cells left without loads removed: $removed"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# incremental placement
# The fillers go, every cell that was there before is locked, the new cells are
# legalized, and the fillers come back.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_master [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_supply_pins
check_placement -verbose

# nets that changed
# A net is changed when it is new, when its pins are not the ones it had, or when one
# of its cells is new, resized or moved. It loses its wires and guides; every other net
# keeps both.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $before_master $name]
            || [dict get $before_master $name] ne [[$inst getMaster] getName]
            || [dict get $before_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
if {[dict size $moved] != $new_cells} {
    error "eco: [dict size $moved] cells new or moved, $new_cells cells made: a cell that was there has moved"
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
puts "eco: $new_cells cells new; [llength $changed_nets] nets new or changed, unwired: $changed_nets"
set out [open $flow_build/5_4_function_eco_nets.txt w]
foreach name $changed_nets {
    puts $out [list $name]
}
close $out
write_db $flow_build/5_4_function_eco.odb
