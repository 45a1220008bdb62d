set design ulc_remote
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set bin_master RM_IHPSG13_2P_512x32_c2_bm_bist
set delay_master RM_IHPSG13_2P_256x32_c2_bm_bist

source $::env(FLOW_DIR)/common/stage.tcl
read_kit_lefs
if {[env_or VIEWS_ONLY 0]} {
  return
}

set_thread_count $::env(NUM_CORES)
read_corners {slow {} fast {} typ {}}
