# Timing repair on the built clock tree: slew, setup at SS, hold at SS and FF on the
# functional and the shift paths

source flow/setup.tcl
source flow/slacks.tcl
set clock_build $::env(CLOCK_BUILD)
read_db $clock_build/4_1_clock_tree.odb
design_settings

proc read_mode {sdc} {
    # The port budgets count from the mean arrival at the registers, which the SDC takes
    # from the built tree once this flag is set.
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set func_sdc constraints/samburu_rpe_func.sdc

# The clock network is finished: the trunk, the gates, their drivers and the leaf trees
# are left alone by every repair below.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

read_mode $func_sdc
report_slacks "after the clock tree"

# slew, capacitance and long wires, then setup at SS
# A port pin has no slew limit, so the wire from a chain's last flop to its scan_out pin
# (one of 94 fF, with a 1.8 ns slew at the pin, on a first run of this stage) broke no
# limit that repair_design knew. A 120 um cap on wire length breaks such wires up; at
# SS a buffered 120 um costs about 40 ps.
repair_design -max_wire_length 120
repair_timing -setup -setup_margin 5 -repair_tns 100
report_slacks "after setup repair"

# hold at both corners, functional and shift paths together
# A margin of 15 ps leaves room for the difference between placement estimates and the
# extracted routing. The shift paths run from each scan flop's output to the next one's
# SI pin, which the functional mode does not time, since scan_en is held low there. With
# scan_en held high as in the shift mode, OpenSTA passes no clock edge through a clock
# gate, so the flops behind the gates would go untimed. We free scan_en instead: then the
# SI and D paths are both timed on the functional clocks, whose tree and hold
# uncertainty are the shift mode's too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_slacks "scan_en free, before repair"
# The platform bars every *xp* cell, the HB delay cells among them. One HB cell holds
# as much as a string of small buffers, so they are freed for hold repair alone: the
# first pass left 12,644 endpoints short after 13,341 buffers (r06).
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
puts "hold repair: [llength $delay_cells] delay cells freed"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -allow_setup_violations
set_dont_use $delay_cells
report_slacks "scan_en free, after repair"

# back to the functional mode, with a last setup pass for what the hold buffers cost
read_mode $func_sdc
repair_timing -setup -setup_margin 5 -repair_tns 100

# legalization
global_connect
check_supply_pins
detailed_placement
optimize_mirroring
check_placement -verbose

read_mode $func_sdc
report_slacks "functional, legalized"
unset_case_analysis [get_ports scan_en]
report_slacks "scan_en free, legalized"

write_db $flow_build/4_2_timing_repair.odb
