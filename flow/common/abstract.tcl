source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_db [stage_path finish odb]
set_layer_values

# views are written from constraints without the driving cells
set ::abstract_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the corner's own parasitics, which the hand-off copies
set corner $::env(CORNERS)
set parasitics $::env(LEVEL_DIR)/${design}_$corner.spef
read_spef $parasitics
puts "abstract $corner: setup [worst_slack_text max] ns, hold [worst_slack_text min] ns on [file tail $parasitics]"

write_timing_model -library_name ${design}_$corner $::env(LEVEL_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$design.lef
}
