source flow/lib/flow.tcl
source flow/ustka_attn/setup.tcl

open_stage $block_dir/7_fix.odb {ss}

# CHECKS
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $block_dir/8_final.odb
write_def $block_dir/8_final.def

# NETLIST AND PARASITICS FOR FLAT TIMING
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $block_dir/$design.v
# The technology LEF gives the cuts no resistance, so extraction would leave every via out. They get the
# platform's figures from its setRC.tcl, and V9 that of V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
write_spef $block_dir/$design.spef
