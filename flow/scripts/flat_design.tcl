source $::env(FLOW_DIR)/common/stage.tcl
set design huambo_ulc
set partition ulc_remote
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Both routed netlists are linked, with the partition as a module and its
# memories by Liberty. The link keeps each copy of the partition as a module
# of its own name, and each copy gets the partition's parasitics. The
# netlists default to those of the flow's finish stage.
proc read_flat_design {corner top_spef partition_spef sdc {top_netlist ""} {partition_netlist ""}} {
  if {$top_netlist eq ""} {
    set top_netlist $::env(LEVEL_DIR)/finish.v
  }
  if {$partition_netlist eq ""} {
    set partition_netlist $::env(PARTITION_DIR)/finish.v
  }
  read_kit_lefs
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design -hier $::design
  read_spef $top_spef
  set ::partitions {}
  foreach cell [get_cells *] {
    if {[string match $::partition* [get_property $cell ref_name]] && [get_property $cell is_hierarchical]} {
      lappend ::partitions [get_full_name $cell]
    }
  }
  if {[llength $::partitions] == 0} {
    error "no copy of $::partition in $::design"
  }
  foreach name $::partitions {
    read_spef -path $name $partition_spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
