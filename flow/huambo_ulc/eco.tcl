source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage finish
read_spef [stage_path finish spef]
set_routing_adjustments

set markers [eco_round]
save_stage eco
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(LEVEL_DIR)/eco.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/eco.spef
read_spef $::env(LEVEL_DIR)/eco.spef
report_worst_paths eco 20
report_clock_sinks $::env(REPORTS_DIR)/eco.clocks.rpt
write_summary eco n/a $markers
