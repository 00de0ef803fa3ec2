# samburu_rpe functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The scan controls are low in functional operation: scan_en low keeps every flop on
# its D input and every clock gate on its enable, scan_mode low lets the resets through.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Neighbouring logic sits a few tens of microns beyond the edge, so every input is
# driven by a mid-size buffer and every output sees about 20 um of wire and two gates.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# log port
set log_inputs [get_ports -filter "direction == input" log_*]
set log_outputs [get_ports -filter "direction == output" log_*]
set_input_delay {*}$outside -max 500 $log_inputs
set_input_delay {*}$outside -min 0 $log_inputs
set_output_delay {*}$outside -max 500 $log_outputs
set_output_delay {*}$outside -min 0 $log_outputs

# target ports and tick enable
set target_inputs [concat [get_ports -filter "direction == input" tgt*] [get_ports tick_en]]
set target_outputs [get_ports -filter "direction == output" tgt*]
set_input_delay {*}$outside -max 625 $target_inputs
set_input_delay {*}$outside -min 0 $target_inputs
set_output_delay {*}$outside -max 625 $target_outputs
set_output_delay {*}$outside -min 0 $target_outputs

# scan chains 0 to 7
# They carry nothing useful in this mode, but the last flop of each chain still drives
# scan_out, so the ports keep a target-port budget rather than an exception.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 625 $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max 625 $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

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

# core_clk to pclk
# Acknowledge, held read data and irq_core are captured in pclk behind rpe_sync or while
# the synchronized acknowledge is seen. One core_clk period bounds their skew against the
# handshake, and hold is meaningless between unrelated clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# pclk to core_clk
# The request level and the held address and write data are sampled in core_clk only
# once the synchronized request is seen, so the same one-period bound applies.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# asynchronous resets
# Both resets assert asynchronously and are released through rpe_reset_sync in each
# domain (core_rst_n also into pclk). The bound keeps the skew between the first
# synchronizer stages within a core_clk period.
set reset_ports [get_ports {core_rst_n pclk_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
