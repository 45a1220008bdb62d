set design huambo_ulc
set sram_masters {}
set partition ulc_remote

source $::env(FLOW_DIR)/common/stage.tcl
read_kit_lefs
read_lef $::env(PARTITION_DIR)/$partition.lef
if {[env_or VIEWS_ONLY 0]} {
  return
}

set_thread_count $::env(NUM_CORES)
set views {}
foreach corner {slow fast typ} {
  dict set views $corner [list $::env(PARTITION_DIR)/${partition}_$corner.lib]
}
read_corners $views
