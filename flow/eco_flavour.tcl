# Routed ECO by threshold flavour: the last setup and hold misses of the routed,
# extracted database, mended by swapping cells between the RVT, LVT and SLVT flavours
#
# Reads 5_4_slew.odb and 5_4_slew.spef (flow/eco_slew_route.tcl), or 5_4_function's, and writes
# 5_5_flavour.odb, which the final stage reads. Run with FLOW_CORNERS="slow fast".
# Nothing here extracts: a database written after an extraction has lost shapes
# (flow/eco_route.tcl).
#
# The three flavours of a cell share its footprint and pin shapes, so a swap moves no
# cell and no wire, and the extraction of the routed database stands for the result:
# no route follows. r17's ECO route left setup at -0.9 ps at SS and hold at -2.3 ps at
# FF on the project's extraction (runs/r17_clean_eco.rst), too little for a new route
# and its own losses.
#
# Slew: the driver of each pin over the limit goes to SLVT.
# Trunk: a leg of the clock trunk that arrives early at its regional gate goes slower.
# Setup: every combinational cell on a path under the setup margin at SS goes one
# flavour faster (RVT to LVT, LVT to SLVT), in rounds until no path is under it or
# no cell on those paths can go faster.
# Hold: on each path under the hold margin at FF, one cell goes one
# flavour slower, the one nearest the endpoint whose output keeps enough setup slack
# for the slower cell, in rounds until no path is under it or no cell qualifies.
# Clock gates, clock-network cells and dont_touch cells are not swapped, nor registers
# for setup; for hold the launching register may go slower, when its output keeps the
# setup slack.
# scan_en is free throughout, as in the chains of flow/eco_hold.tcl, so that shift
# paths are judged too.

source flow/setup.tcl
source flow/slacks.tcl
source flow/slew_pins.tcl
# FLAVOUR_INPUT=5_4_function after the functional ECO (flow/eco_function.tcl)
set input 5_4_slew
if {[info exists ::env(FLAVOUR_INPUT)]} {
    set input $::env(FLAVOUR_INPUT)
}
open_stage $input
if {[llength $flow_corners] != 2} {
    error "run the flavour ECO with FLOW_CORNERS=\"slow fast\""
}
set block [ord::get_db_block]
foreach corner $flow_corners {
    read_spef -corner $corner $flow_build/$input.spef
}
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
report_slacks "routed, extracted"
unset_case_analysis [get_ports scan_en]
report_slacks "routed, extracted, scan_en free"

# slew on the routed wires
# What the routed slew stage (flow/eco_slew.tcl) could not split. Before that stage,
# the ECO's slew repair (flow/eco_hold.tcl) ran on the first route's extraction, and a
# net that the ECO changed was routed again on a new guide. r17's ECO route left 4 pins
# over the limit, all behind two HB4 hold buffers (runs/r17_clean_eco.rst). In the r16
# trial 28 pins were over 0.32 ns once routed: 9 loads of one BUFx3 net that the ECO
# had changed, at up to 0.380 ns, and 19 scan_en SE pins of log fetch and port 0 at up to 0.324 ns (scratch reading of its
# 5_3_hold.odb). Each driver of a pin over the limit, at either corner and with
# scan_en and scan_mode free, is swapped to its SLVT flavour. The flavours share one
# footprint and pin shapes, so the routed wires and the extraction stay as they are;
# only the cell's drive changes. A driver that is a port, a clock gate or already SLVT is
# left, and counted. On the r16 trial's routed database (scratch reading) this swapped
# three drivers and took the 28 pins to 12; those left are listed in the log.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set violators [slew_violator_pins]
set swapped {}
set left 0
foreach pin $violators {
    set sta_pin [slew_report_pin $pin]
    if {$sta_pin eq {}} {
        puts "flavour: slew at port $pin, left"
        incr left
        continue
    }
    set driver_pins [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"]
    set driver NULL
    if {[llength $driver_pins] == 1} {
        set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pins]]
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} {
        puts "flavour: slew at $pin, driven by a port or a dont_touch cell, left"
        incr left
        continue
    }
    if {[lsearch -exact $swapped [$driver getName]] >= 0} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        puts "flavour: slew at $pin, driver [$driver getName] $master, left"
        incr left
        continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} {
        puts "flavour: slew at $pin, driver [$driver getName] $master has no SLVT flavour, left"
        incr left
        continue
    }
    $driver swapMaster $faster
    lappend swapped [$driver getName]
    puts "flavour: slew at $pin, driver [$driver getName] $master to ${stem}SL"
}
puts "flavour: [llength $violators] pins over the slew limit, [llength $swapped] drivers swapped to SLVT, $left pins whose driver was left"
puts "flavour: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count] routed, extracted, after the swaps"
foreach pin [slew_violator_pins] {
    puts "flavour: still over the slew limit after the swaps: $pin"
}
set_case_analysis 0 [get_ports scan_mode]
report_slacks "after the slew swaps, scan_en free"

set setup_margin 3.0
set hold_margin 2.0
# a swap one flavour slower costs at most about 10 ps at SS on the cells seen here; the
# cell's output keeps this much setup slack before it
set hold_swap_setup_floor 25.0
set faster {R L L SL}
set slower {SL L L R}

# the cell behind a pin, if it may be swapped: its master's stem and flavour
proc swappable {pin {registers 0}} {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
        return {}
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return {}
    }
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || ([$master isSequential] && !$registers)} {
        return {}
    }
    if {![regexp {^(.*_ASAP7_75t_)(SL|R|L)$} [$master getName] -> stem flavour]} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return {}
            }
        }
    }
    return [list $inst $stem $flavour]
}

proc swap_flavour {inst stem flavour} {
    set master [[ord::get_db] findMaster ${stem}$flavour]
    if {$master eq "NULL"} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

# trunk balance
# The trunk's wires are routed again by the ECO route (flow/eco_route.tcl), which moved
# the spread of its arrivals at the six regional gates from 19.7 ps (r17) to 26.4 ps
# (r19), against at most 25 (trunk spread, scripts/clock_report.tcl); r19's legs stood
# at 129.2 ps (fetch) to 155.7 ps (port 0) at SS with the same cells. A leg's own
# buffers (clock_trunk_REGION_N, not the shared root) are swapped one flavour slower,
# which moves no cell and no wire, while its gate arrives more than the spread's aim of
# 20 ps before the latest gate. Each step takes the swap that leaves the leg nearest the
# aim, and none that would make it the latest. A step is undone if it takes the worst
# port register further from the mean clock arrival at SS than both 58 ps and where it
# stood, as the sign-off helper measures both (the middle of early and late), against
# 62.5 ps.
set trunk_regions {fetch scoreboard port0 port1 port2 port3}
set trunk_aim 20.0
set port_offset_limit 58.0
proc gate_arrival {region} {
    set pin [get_pins u_clock_control.u_cg_${region}.u_icg/CLK]
    return [get_property $pin arrival_max_rise]
}
proc trunk_arrivals {} {
    set arrivals [dict create]
    foreach region $::trunk_regions {
        dict set arrivals $region [gate_arrival $region]
    }
    return $arrivals
}
set port_register_clocks [dict create]
dict for {name -} [port_register_names] {
    dict set port_register_clocks $name/CLK 1
}
# the worst distance of a port register's clock pin from the mean at SS, in ps
proc worst_port_offset {} {
    lassign [::clock_arrival::measure core_clk] - pins means
    set mean [dict get $means slow]
    set worst 0.0
    set counted 0
    dict for {pin corners} $pins {
        if {![dict exists $::port_register_clocks [sta::get_full_name $pin]]} continue
        set worst [expr {max($worst, abs([dict get $corners slow] - $mean))}]
        incr counted
    }
    if {$counted == 0} {
        error "flavour: no port register clock pin found among the core_clk registers"
    }
    return [sta::time_sta_ui $worst]
}
proc trunk_spread {arrivals} {
    set times [dict values $arrivals]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set arrivals [trunk_arrivals]
set offset [worst_port_offset]
puts [format "flavour: trunk at SS: %s; spread %.1f ps, worst port register %.1f ps from the mean" \
    [join [lmap {region time} $arrivals {format "%s %.1f" $region $time}] ", "] [trunk_spread $arrivals] $offset]
# The trunk's cells are dont_touch from the clock-tree stage on; a swap releases the
# cell for itself alone.
proc trunk_swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}
set trunk_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_([a-z0-9]+)_\d+$} [$inst getName] -> leg] && $leg in $trunk_regions} {
        dict lappend trunk_cells $leg $inst
    }
}
foreach region $trunk_regions {
    if {![dict exists $trunk_cells $region]} {
        error "flavour: no trunk buffer clock_trunk_${region}_N on the way to the gate of $region"
    }
}
set trunk_swaps 0
while {1} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {$latest - $trunk_aim}]
    set low {}
    dict for {region time} $arrivals {
        if {$time < $floor && ($low eq "" || $time < [dict get $arrivals $low])} {
            set low $region
        }
    }
    if {$low eq ""} break
    set best {}
    foreach inst [dict get $trunk_cells $low] {
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} continue
        if {![dict exists $slower $flavour]} continue
        set master [$inst getMaster]
        set other [[ord::get_db] findMaster ${stem}[dict get $slower $flavour]]
        if {$other eq "NULL"} continue
        trunk_swap $inst $other
        set time [gate_arrival $low]
        trunk_swap $inst $master
        if {$time >= $latest} continue
        set distance [expr {abs($time - ($floor + 1.0))}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $stem [dict get $slower $flavour] $time $flavour]
        }
    }
    if {$best eq ""} {
        puts [format "flavour: trunk leg %s at %.1f ps, %.1f ps before the latest gate, has no buffer left to slow" \
            $low [dict get $arrivals $low] [expr {$latest - [dict get $arrivals $low]}]]
        break
    }
    lassign $best - inst stem flavour time from
    set master [$inst getMaster]
    trunk_swap $inst [[ord::get_db] findMaster ${stem}$flavour]
    set new_offset [worst_port_offset]
    if {$new_offset > $port_offset_limit && $new_offset > $offset} {
        trunk_swap $inst $master
        puts [format "flavour: trunk leg %s: %s to %s would put a port register %.1f ps from the mean; undone, balance stops" \
            $low [$inst getName] ${stem}$flavour $new_offset]
        break
    }
    incr trunk_swaps
    dict set arrivals $low $time
    set offset $new_offset
    puts [format "flavour: trunk leg %s: %s %s to %s, gate at %.1f ps; worst port register %.1f ps from the mean" \
        $low [$inst getName] ${stem}$from ${stem}$flavour $time $new_offset]
}
set arrivals [trunk_arrivals]
puts [format "flavour: trunk after %d swaps: %s; spread %.1f ps, worst port register %.1f ps from the mean" \
    $trunk_swaps [join [lmap {region time} $arrivals {format "%s %.1f" $region $time}] ", "] \
    [trunk_spread $arrivals] [worst_port_offset]]
report_slacks "after the trunk balance, scan_en free"

# setup
set setup_swaps 0
for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $ends] == 0} break
    set done {}
    # A swap invalidates the timer's paths, so each path's pins are taken before any
    # swap: r19's hold round crashed in sta::Path::vertex on a path found before a
    # swap and read after it (runs/r19_clean_eco.rst).
    set ends [lmap path_end $ends {list [get_full_name [$path_end pin]] [[$path_end path] pins]}]
    foreach end $ends {
        lassign $end end_name path_pins
        foreach pin $path_pins {
            if {[get_property $pin direction] ne "output"} continue
            set cell [swappable $pin]
            if {$cell eq {}} continue
            lassign $cell inst stem flavour
            if {[dict exists $done [$inst getName]] || ![dict exists $faster $flavour]} continue
            if {[swap_flavour $inst $stem [dict get $faster $flavour]]} {
                dict set done [$inst getName] 1
                puts "flavour: setup round $round, [$inst getName] ${stem}$flavour to ${stem}[dict get $faster $flavour]"
            }
        }
    }
    puts "flavour: setup round $round, [llength $ends] endpoints under $setup_margin ps, [dict size $done] cells one flavour faster"
    incr setup_swaps [dict size $done]
    report_slacks "after setup round $round"
    if {[dict size $done] == 0} break
}

# hold
set hold_swaps 0
for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} break
    set done {}
    set unmended 0
    set ends [lmap path_end $ends {list [get_full_name [$path_end pin]] [[$path_end path] pins]}]
    foreach end $ends {
        lassign $end end_name path_pins
        set swapped 0
        foreach pin [lreverse $path_pins] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [swappable $pin 1]
            if {$cell eq {}} {
                puts "flavour: hold round $round, $end_name: [get_full_name $pin] not swappable"
                continue
            }
            lassign $cell inst stem flavour
            if {[dict exists $done [$inst getName]] || ![dict exists $slower $flavour]} continue
            if {[get_property $pin slack_max] < $hold_swap_setup_floor} {
                puts [format "flavour: hold round %d, %s: %s has %.1f ps of setup slack" $round \
                    $end_name [get_full_name $pin] [get_property $pin slack_max]]
                continue
            }
            if {[swap_flavour $inst $stem [dict get $slower $flavour]]} {
                dict set done [$inst getName] 1
                puts "flavour: hold round $round, $end_name: [$inst getName] ${stem}$flavour to ${stem}[dict get $slower $flavour]"
                set swapped 1
                break
            }
        }
        if {!$swapped} {
            incr unmended
            puts "flavour: hold round $round, no cell to swap on the path to $end_name:"
            foreach pin $path_pins {
                set cell [get_cells -quiet -of_objects $pin]
                set master [expr {[llength $cell] == 1 ? [get_property $cell ref_name] : "port"}]
                puts "flavour:     [get_full_name $pin] [get_property $pin direction] $master"
            }
        }
    }
    puts "flavour: hold round $round, [llength $ends] endpoints under $hold_margin ps, [dict size $done] cells one flavour slower, $unmended with no cell to swap"
    incr hold_swaps [dict size $done]
    report_slacks "after hold round $round"
    if {[dict size $done] == 0} break
}

puts "flavour: $setup_swaps swaps for setup, $hold_swaps for hold"
unset_case_analysis [get_ports scan_mode]
puts "flavour: slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count] with scan_en and scan_mode free"
set_case_analysis 0 [get_ports scan_mode]
report_slacks "after the swaps, scan_en free"
set_case_analysis 0 [get_ports scan_en]
report_slacks "after the swaps"
write_db $flow_build/5_5_flavour.odb
