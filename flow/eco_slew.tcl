# Routed slew repair, first of three sessions: each net with a load over the slew limit
# on the ECO route's own extraction is split between its driver and clones of it
#
# Reads 5_3_hold.odb and 5_3_hold.spef (flow/eco_route.tcl) and writes 5_4_slew_eco.odb,
# in which every net that this stage changed has lost its wires and guides, and every
# other net keeps both; their names go to 5_4_slew_eco_nets.txt. The second session
# (flow/eco_guides.tcl with ECO_PREFIX=5_4_slew_eco) gives the changed nets guides, and
# the third (flow/eco_slew_route.tcl) routes them in detail beside the kept wires.
# Run with FLOW_CORNERS="slow fast". Nothing here extracts: a database written after an
# extraction has lost shapes (flow/eco_route.tcl).
#
# Why a split, and why here. The ECO's slew repair (flow/eco_hold.tcl) runs on the first
# route's extraction; the nets that it makes are judged on placement estimates, and the
# ECO route then routes every net again. In r19 that left 44 pins over 0.32 ns, all
# behind two drivers (design review N19). The worse net, net14698 behind load_slew14699
# (BUFx24, 79 loads within 28.1 um), leaves its driver at 13 ps and reaches its loads at
# 0.36 ns at FF: the route strings its 79 pins on one path of 2.5 kOhm in 89 segments,
# an Elmore delay of 83 ps (scratch reading of r19's SPEF). A larger or faster driver
# does not shorten that path; fewer loads on a smaller box do. The other, _068234_
# behind _116556_ (BUFx3, 10 loads over 84 um), is split the same way.
#
# Each driver of a pin over the limit, at either corner with scan_en and scan_mode
# free, gets k - 1 clones, k = max(2, ceil(loads / 40)). Its loads are sorted along the
# longer side of their bounding box and cut into k runs of equal count; the run whose
# centre is nearest the driver stays with it, and each other run gets a clone of the
# same master at its centre, fed from the driver's input net. A clone keeps the stage
# count of the path, where a buffer in series would add one. Only single-input buffers
# and inverters are split; any other driver, a port, a clock net or a dont_touch cell
# is left and counted, and the flavour stage (flow/eco_flavour.tcl) tries a faster
# flavour for it.

source flow/setup.tcl
source flow/slacks.tcl
source flow/slew_pins.tcl
open_stage 5_3_hold
if {[llength $flow_corners] != 2} {
    error "run the slew ECO with FLOW_CORNERS=\"slow fast\""
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $flow_corners {
    read_spef -corner $corner $flow_build/5_3_hold.spef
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

unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set violators [slew_violator_pins]
puts "slew: [llength $violators] pins over the slew limit, routed, extracted, scan_en and scan_mode free"

# the nets to split, by name: driver iterm and the pins over the limit
set split_nets [dict create]
set left 0
foreach name $violators {
    set pin [slew_report_pin $name]
    if {$pin eq {}} {
        puts "slew: $name is a port, left"
        incr left
        continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL"} {
        error "slew: no database net for $name"
    }
    dict lappend split_nets [$net getName] $name
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {($direction eq "output") == [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

set clones 0
dict for {net_name pins} $split_nets {
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    set reason ""
    if {$driver eq "NULL"} {
        set reason "driven by a port"
    } elseif {[$net getSigType] eq "CLOCK"} {
        set reason "a clock net"
    } elseif {[[$driver getInst] isDoNotTouch]} {
        set reason "driven by a dont_touch cell"
    } elseif {[llength [signal_iterms [$driver getInst] input]] != 1
            || [llength [signal_iterms [$driver getInst] output]] != 1
            || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set reason "driven by [[[$driver getInst] getMaster] getName], not a buffer or an inverter"
    } elseif {[llength $loads] < 2} {
        set reason "with one load"
    }
    if {$reason ne ""} {
        puts "slew: net $net_name ([llength $pins] pins over the limit) $reason, left"
        incr left [llength $pins]
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input_net [[lindex [signal_iterms $inst input] 0] getNet]
    lassign [$driver getAvgXY] - dx dy
    # loads along the longer side of their box
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "slew: load [[$iterm getInst] getName] of $net_name has no pin shape"
        }
        lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set count [expr {max(2, int(ceil([llength $points] / 40.0)))}]
    set runs {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $points] / $count}]
        set last [expr {($i + 1) * [llength $points] / $count - 1}]
        set run [lrange $points $first $last]
        set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $run {lindex $p 1}]]] / [llength $run])}]
        set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap p $run {lindex $p 2}]]] / [llength $run])}]
        lappend runs [list $run $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    }
    set runs [lsort -integer -index 3 $runs]
    puts [format "slew: net %s, %d loads within %.1f x %.1f um behind %s (%s), %d pins over the limit: %d runs" \
        $net_name [llength $loads] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
        [$inst getName] [$master getName] [llength $pins] $count]
    foreach run [lrange $runs 1 end] {
        lassign $run members cx cy
        set name eco_slew_$clones
        set clone [odb::dbInst_create $block $master $name]
        # the cell's origin is its lower left corner: the centre goes on the runs' centre
        $clone setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        set clone_net [odb::dbNet_create $block ${name}_net]
        [lindex [signal_iterms $clone input] 0] connect $input_net
        [lindex [signal_iterms $clone output] 0] connect $clone_net
        foreach point $members {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        puts [format "slew: clone %s of %s at (%.1f, %.1f) um drives %d loads" $name [$inst getName] \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [llength $members]]
        incr clones
    }
}
puts "slew: [dict size $split_nets] nets with pins over the limit, $clones clones, $left pins left"
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# incremental placement
# The fillers go, every cell that was there before is locked, the clones are legalized,
# and the fillers come back.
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
# of its cells is new, resized or moved (fillers have no signal pins). It loses its
# wires and guides; every other net keeps both.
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
if {[dict size $moved] != $clones} {
    error "slew: [dict size $moved] cells new or moved, [expr {$clones}] clones made: a cell that was there has moved"
}
puts "slew: [dict size $moved] cells new; [llength $changed_nets] nets new or changed, unwired: $changed_nets"
set out [open $flow_build/5_4_slew_eco_nets.txt w]
foreach name $changed_nets {
    puts $out [list $name]
}
close $out
write_db $flow_build/5_4_slew_eco.odb
