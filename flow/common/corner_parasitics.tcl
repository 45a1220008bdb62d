source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
read_db [stage_path finish odb]
write_corner_parasitics $::env(LEVEL_DIR)/$::env(LEVEL)
