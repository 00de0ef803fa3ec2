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

# pclk tree
# pclk drives its 94 flops on one net unless it gets a tree of its own, and sign-off
# read slews of up to 0.36 ns at their clock pins against 0.32 without one (r07). It is
# built here, in a session of its own: a second tree build in the clock tree stage's
# session stopped on its buffer characterization (CTS-0065). The tree builder's dummy
# loads crashed it on this net (placeDummyCell), so it goes without.
read_mode $func_sdc
set pclk_net [[ord::get_db_block] findBTerm pclk]
clock_tree_synthesis -clk_nets [[$pclk_net getNet] getName] -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list BUFx12f_ASAP7_75t_SL -apply_ndr none -dont_use_dummy_load
global_connect

# The clock network is finished: the trunk, the gates, their drivers, the leaf trees and
# pclk's tree are left alone by every repair below.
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
# port buffers
# Sign-off wants a buffer between each port and the logic (57 port groups met logic
# directly in r07, and pclk_rst_n in r08). A port whose net meets anything but buffers,
# inverters, delay cells or registers is buffered at the pin: an input's loads go behind
# the buffer, and an output's driver feeds it. The resets meet their synchronizers'
# asynchronous pins and are buffered too. The cell is a BUFx4f, as strong as the driving
# cell that the SDC gives the inputs.
proc buffer_like {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc register_like {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}
set dbu [$block getDbUnitsPerMicron]
set port_buffer_cell [lindex [get_lib_cells BUFx4f_ASAP7_75t_SL] 0]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk pclk}} continue
    set bare [expr {[$bterm getName] in {core_rst_n pclk_rst_n}}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![buffer_like $inst] && ![register_like $inst]} { set bare 1 }
    }
    if {!$bare} continue
    set name port_buffer_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    lassign [[lindex [$bterm getBPins] 0] getBoxes] box
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name $name -net_name ${name}_net -location $location
    incr port_buffers
}
puts "$port_buffers port buffers"

# scan_en and the resets
# scan_en is a constant in the functional mode, and repair_design leaves a constant net
# alone, which left it at 0.51 ns of slew (r07). It is freed for this repair, and the
# clock gates, dont_touch since the start of this stage, are released so that their SE
# pins can be buffered too (ODB-1211 otherwise). The 20% slew margin covers the gap
# between placement estimates and extraction that r08 showed on these nets (0.38 ns
# extracted where the estimate had met 0.32).
unset_case_analysis [get_ports scan_en]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend gates $inst
    }
}
estimate_parasitics -placement
repair_design -max_wire_length 120 -slew_margin 20 -cap_margin 10
foreach inst $gates {
    $inst setDoNotTouch 1
}
read_mode $func_sdc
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
# No -allow_setup_violations: with it, r08's worst setup path ran through two HB4 cells
# that hold repair had put on a segment it shared with a short path.
repair_timing -hold -hold_margin 15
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

# second round
# Legalizing the repaired, hold-buffered placement cost 161 ps of setup at SS in the
# first run with clock regions (-91.6 to -252.7 ps), since the upsized cells and the
# hold buffers push their neighbours aside in the fenced placement. A second setup
# repair on the legal placement moves only the cells that it changes.
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
    global_connect
    check_supply_pins
    detailed_placement
    check_placement -verbose
    read_mode $func_sdc
    report_slacks "functional, second round"
}
unset_case_analysis [get_ports scan_en]
report_slacks "scan_en free, legalized"

write_db $flow_build/4_2_timing_repair.odb
