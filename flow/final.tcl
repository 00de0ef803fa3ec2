# Final database, its DEF, netlist and extracted parasitics

source flow/setup.tcl
source flow/net_names.tcl
open_stage 5_5_flavour

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

set block [ord::get_db_block]

puts "[rename_clashing_nets $block] nets renamed"

write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v

# extraction with the platform's rules; they describe one process point, which serves
# both corners' delay calculation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef
