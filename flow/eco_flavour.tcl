# Routed ECO by threshold flavour: the last setup and hold misses of the routed,
# extracted database, mended by swapping cells between the RVT, LVT and SLVT flavours
#
# Reads 5_3_hold.odb and 5_3_hold.spef (flow/eco_route.tcl) and writes 5_4_flavour.odb,
# which the final stage reads. Run with FLOW_CORNERS="slow fast". Nothing here extracts:
# a database written after an extraction has lost shapes (flow/eco_route.tcl).
#
# The three flavours of a cell share its footprint and pin shapes, so a swap moves no
# cell and no wire, and the extraction of the routed database stands for the result:
# no route follows. r17's ECO route left setup at -0.9 ps at SS and hold at -2.3 ps at
# FF on the project's extraction (runs/r17_clean_eco.rst), too little for a new route
# and its own losses.
#
# Slew: the driver of each pin over the limit goes to SLVT.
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
open_stage 5_3_hold
if {[llength $flow_corners] != 2} {
    error "run the flavour ECO with FLOW_CORNERS=\"slow fast\""
}
set block [ord::get_db_block]
foreach corner $flow_corners {
    read_spef -corner $corner $flow_build/5_3_hold.spef
}
set ::clock_tree_built 1
read_constraints constraints/samburu_rpe_func.sdc
set_propagated_clock [all_clocks]
report_slacks "routed, extracted"
unset_case_analysis [get_ports scan_en]
report_slacks "routed, extracted, scan_en free"

# slew on the routed wires
# The ECO's slew repair (flow/eco_hold.tcl) ran on the first route's extraction, and a net that the ECO
# changed is routed again on a new guide. r17's ECO route left 4 pins over the limit,
# all behind two HB4 hold buffers (runs/r17_clean_eco.rst). In the r16 trial 28 pins were over 0.32 ns
# once routed: 9 loads of one BUFx3 net that the ECO had changed, at up to 0.380 ns, and
# 19 scan_en SE pins of log fetch and port 0 at up to 0.324 ns (scratch reading of its
# 5_3_hold.odb). Each driver of a pin over the limit, at either corner and with
# scan_en and scan_mode free, is swapped to its SLVT flavour. The flavours share one
# footprint and pin shapes, so the routed wires and the extraction stay as they are;
# only the cell's drive changes. A driver that is a port, a clock gate or already SLVT is
# left, and counted. On the r16 trial's routed database (scratch reading) this swapped
# three drivers and took the 28 pins to 12; those left are listed in the log.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[string first "(VIOLATED)" $line] < 0} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            error "flavour: unparsed slew report line: $line"
        }
        lappend pins $pin
    }
    return $pins
}
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set violators [slew_violator_pins]
if {[llength $violators] != [sta::max_slew_violation_count]} {
    error "flavour: [llength $violators] slew violators read from the report, [sta::max_slew_violation_count] counted"
}
set swapped {}
set left 0
foreach pin $violators {
    # the report prints names unescaped; brackets in a pattern are escaped to match
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $sta_pin] != 1} {
        if {[llength [get_ports -quiet [string map {[ \\[ ] \\]} $pin]]] == 1} {
            puts "flavour: slew at port $pin, left"
            incr left
            continue
        }
        error "flavour: slew report names $pin, which matches [llength $sta_pin] pins"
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
write_db $flow_build/5_4_flavour.odb
