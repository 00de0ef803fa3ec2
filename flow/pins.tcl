# Pin placement

source flow/setup.tcl
open_stage 2_3_macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {[$box xMin] / double($dbu)}]
        set notch_y [expr {[$box yMin] / double($dbu)}]
    }
}

# Pin shapes are 0.024 um wide, as M4 and M5 wires, and 0.192 um deep from the edge.
set pin_depth 0.192
set pin_width 0.024

# M4 tracks run every 0.048 um from 0.012, and M5 tracks likewise in x.
proc on_track {value} {
    return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spread names evenly over a window of an edge, at least two tracks apart.
proc spread {names from to} {
    set count [llength $names]
    if {$count == 0} { error "no ports to place between $from and $to" }
    set pitch [expr {max(0.096, floor(($to - $from) / $count / 0.048) * 0.048)}]
    if {$pitch * $count > $to - $from + 1e-6} {
        error "$count pins do not fit between $from and $to at two tracks apart"
    }
    set start [expr {($from + $to - $pitch * ($count - 1)) / 2.0}]
    set places {}
    foreach name $names {
        lappend places $name [on_track $start]
        set start [expr {$start + $pitch}]
    }
    return $places
}

# The core's M5 straps (flow/pdn.tcl: a VDD and VSS pair of 0.12 um each, 0.072 apart,
# every 5.4 um from 0.3 um past the core's west edge) run up to the notch's south face,
# where the log port's M5 pins sit. A pin beside a strap left M5 spacing and short
# markers that the router could not clear (r06), so a pin keeps 0.35 um from the pair.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
proc clear_of_straps {x} {
    set pitch 5.4
    set from [expr {$::core_x0 + 0.3 - 0.35}]
    set to [expr {$::core_x0 + 0.3 + 0.312 + 0.35}]
    while {1} {
        set phase [expr {fmod($x - $from, $pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $pitch}] }
        if {$phase > $to - $from} { return $x }
        set x [expr {$x + ($to - $from - $phase) + 0.048}]
    }
}

# west edge
# The target ports run from tgt0_ at the north to tgt3_ at the south in equal windows,
# with tick_en in the gap between tgt1_ and tgt2_.
set window [expr {$die_height / 4.0}]
set gap 2.0
foreach port {0 1 2 3} {
    set top [expr {$die_height - $port * $window - $gap / 2}]
    set bottom [expr {$top - $window + $gap}]
    foreach {name y} [spread [lreverse [ports_like tgt${port}_*]] $bottom $top] {
        place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] \
            -pin_size [list $pin_depth $pin_width]
    }
}
place_pin -pin_name tick_en -layer M4 \
    -location [list [expr {$pin_depth / 2}] [on_track [expr {$die_height / 2}]]] \
    -pin_size [list $pin_depth $pin_width]

# notch faces
# core_clk and core_rst_n sit at the inner corner, and the log port fans out from it along
# both faces, its first half up the west face on M4 and the rest east along the south face
# on M5. The pins lie inside the L, against the notch.
place_pin -pin_name core_clk -layer M4 \
    -location [list [expr {$notch_x - $pin_depth / 2}] [on_track [expr {$notch_y + 1.0}]]] \
    -pin_size [list $pin_depth $pin_width]
place_pin -pin_name core_rst_n -layer M5 \
    -location [list [on_track [clear_of_straps [expr {$notch_x + 1.0}]]] [expr {$notch_y - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]

set log_ports [ports_like log_*]
set half [expr {[llength $log_ports] / 2}]
set west_face [lrange $log_ports 0 [expr {$half - 1}]]
set south_face [lrange $log_ports $half end]
set y [expr {$notch_y + 2.0}]
foreach name $west_face {
    place_pin -pin_name $name -layer M4 \
        -location [list [expr {$notch_x - $pin_depth / 2}] [on_track $y]] \
        -pin_size [list $pin_depth $pin_width]
    set y [expr {$y + 0.096}]
}
set x [clear_of_straps [expr {$notch_x + 2.0}]]
foreach name $south_face {
    place_pin -pin_name $name -layer M5 \
        -location [list [on_track $x] [expr {$notch_y - $pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
    set x [clear_of_straps [expr {$x + 0.096}]]
}

# south edge
# APB, the interrupt, pclk and the scan ports go east of the last macro on the south edge,
# where the register file and the APB bridge are placed.
set east_of_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [$die yMin] + 5 * $dbu} {
        set east_of_macros [expr {max($east_of_macros, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set south_ports [concat {pclk pclk_rst_n} [ports_like apb_*] {irq scan_en scan_mode} \
    [ports_like scan_in*] [ports_like scan_out*]]
foreach {name x} [spread $south_ports [expr {$east_of_macros + 2.0}] [expr {$die_width - 2.0}]] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
        -pin_size [list $pin_width $pin_depth]
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [join $unplaced]"
}
puts "pins: [llength [$block getBTerms]] ports placed"

write_db $flow_build/2_4_pins.odb
