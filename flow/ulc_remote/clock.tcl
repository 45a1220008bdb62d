source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage place

# The bin memories' read clocks must lead the registers, so they stay off the
# tree while it is built.
set early_pins {}
foreach inst [block_instances] {
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[matches_any $name $::env(EARLY_CLOCK_PINS)] && [$iterm getNet] ne "NULL"} {
      set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
      lappend early_pins [list $name $port]
      $iterm disconnect
    }
  }
}

set ::cts_options {}
run_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_sinks $::env(REPORTS_DIR)/cts.tree.rpt

# three trees in step
# The partition's three clock ports arrive in phase from the top, so the
# shorter trees are delayed at their root to the mean of the longest.
set clocks {clk_core clk_half clk_quarter}
set means {}
foreach clock $clocks {
  dict set means $clock [mean_arrival [register_clock_pins $clock]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach clock $clocks {
  set roots {}
  foreach root [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
    lappend roots [get_full_name $root]
  }
  set added [pad_pin_to $roots $latest [register_clock_pins $clock]]
  puts [format "clock: %s registers at %.3f, %d cells at the root" $clock [dict get $means $clock] $added]
}

# memory clock pins
# The tree ends memory clocks on its first branches, so each is padded to the
# mean of its registers.
foreach clock $clocks {
  set mean [mean_arrival [register_clock_pins $clock]]
  foreach pin [block_clock_pins $clock] {
    pad_pin_to $pin $mean
  }
}
foreach item $early_pins {
  lassign $item pin port
  set mean [mean_arrival [register_clock_pins $port]]
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  hang_early_pin $pin $root [expr {$mean - $::env(EARLY_CLOCK_LEAD)}]
}
detailed_placement
estimate_parasitics -placement
report_clock_sinks $::env(REPORTS_DIR)/cts.clocks.rpt
puts "clock: [hold_clock_trees] tree cells kept through the repairs"

# repair behind the tree, with the port budgets taken from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/cts.final.rpt
report_worst_paths cts 20
save_stage cts
write_summary cts
