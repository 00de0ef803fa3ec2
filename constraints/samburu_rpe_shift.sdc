# samburu_rpe scan shift mode (ps, fF)

# clocks
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode: scan_en high selects SI on every scan flop and holds every clock gate
# open, scan_mode high holds the internal resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
# The tester drives and strobes at 100 MHz. Giving it 4000 ps of the 10000 ps period
# leaves 6000 ps to reach the first flop of a chain anywhere on the L from the south
# edge, and as much from the last flop back to scan_out.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 4000 $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max 4000 $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# functional ports on the core clock
# The neighbours run from the tester clock too. The same 4000 ps keeps every path timed
# without pretending to a functional budget at 100 MHz.
set core_inputs [concat [get_ports -filter "direction == input" log_*] [get_ports -filter "direction == input" tgt*] [get_ports tick_en]]
set core_outputs [concat [get_ports -filter "direction == output" log_*] [get_ports -filter "direction == output" tgt*]]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB, interrupt and scan chain 8
set pclk_inputs [concat [get_ports -filter "direction == input" apb_*] [get_ports {scan_in[8]}]]
set pclk_outputs [concat [get_ports -filter "direction == output" apb_*] [get_ports {irq scan_out[8]}]]
# The budgets count from the mean arrival at the pclk registers, as on core_clk: from
# the clock edge alone they came 114 ps short of the APB budget once the pclk net's
# own delay was counted (r07 sign-off run, sdc check).
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# scan_clk to pclk
# The synchronizers stay off the chains and keep their functional crossing, bounded by
# one core_clk period as in functional mode. Hold between unrelated clocks is meaningless.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk]

# pclk to scan_clk
# The request synchronizer and the held APB fields, bounded as in functional mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks scan_clk]

# asynchronous resets
# scan_mode holds the synchronizer outputs, but the first stages still see the ports.
set reset_ports [get_ports {core_rst_n pclk_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
