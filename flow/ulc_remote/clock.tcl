source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage place

# memory clock pins
# The tree builder ends memory clocks on its first branches, so every memory
# clock pin stays off the tree while it is built and is joined to it
# afterwards at the depth that matches its registers. The bin memories' read
# clocks must lead the registers, and are joined that much earlier.
set memory_pins {}
foreach clock {clk_core clk_half clk_quarter} {
  foreach pin [block_clock_pins $clock] {
    set lead [expr {[matches_any $pin $::env(EARLY_CLOCK_PINS)] ? $::env(EARLY_CLOCK_LEAD) : 0.0}]
    lappend memory_pins [list $pin $clock [[sta::sta_to_db_pin [get_pins $pin]] getNet] $lead]
  }
}
foreach item $memory_pins {
  [sta::sta_to_db_pin [get_pins [lindex $item 0]]] disconnect
}

set ::cts_options {}
run_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::cts_options

# A strong buffer at each clock port keeps the port's own net short, so the
# partition loads the top's trunk with one input and its latency hardly
# moves with the edge that arrives.
foreach clock {clk_core clk_half clk_quarter} {
  insert_root [[[ord::get_db_block] findBTerm $clock] getNet] clock_root
}
detailed_placement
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

# memory clock pins back on the tree
foreach item $memory_pins {
  lassign $item pin clock root lead
  hang_pin $pin $root [expr {[mean_arrival [register_clock_pins $clock]] - $lead}]
}
detailed_placement
estimate_parasitics -placement
report_clock_sinks $::env(REPORTS_DIR)/cts.clocks.rpt
puts "clock: [hold_clock_trees] tree cells kept through the repairs"

# repair behind the tree, with the port budgets taken from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
ratio_hold_uncertainty
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# west input hold
# Timed flat, the west inputs are held against the mean clock of all
# registers of the block, with no credit for a shared clock path, and the
# partition's own registers can sit 0.1 ns behind that mean. Each west input
# therefore gets a delay cell beside its pin on top of the margin of the
# hold repair.
puts "clock: [delay_ports [get_ports west_*] sg13g2_dlygate4sd2_1] west inputs with a delay cell"
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/cts.final.rpt
report_worst_paths cts 20
save_stage cts
write_summary cts
