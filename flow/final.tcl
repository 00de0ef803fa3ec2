# Final database and the hand-off views: DEF, netlist, SPEF, SDC, abstract

source flow/setup.tcl
source flow/net_names.tcl
open_stage 5_3_eco

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

set block [ord::get_db_block]

puts "[rename_clashing_nets $block] nets renamed"

write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog $flow_build/6_final.v
write_abstract_lef -bloat_occupied_layers $flow_build/6_final.lef

# extraction with the platform's rules; they describe one process point, which serves
# both corners' delay calculation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/6_final.spef

# constraints of both modes as the hand-off copies
file copy -force constraints/samburu_rpe_func.sdc $flow_build/6_final_func.sdc
file copy -force constraints/samburu_rpe_shift.sdc $flow_build/6_final_shift.sdc
