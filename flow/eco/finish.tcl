source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
load_stage route

# each corner on its own parasitics, as the flow's finish stage reads them
set route_parasitics $::env(LEVEL_DIR)/route
write_corner_parasitics $route_parasitics
read_corner_parasitics $route_parasitics

# slack of the paths through the new cells
# Outside the new cones the cells and most wires are those of the release of
# record, so the paths through the new cells are the ones to check. A miss
# stops the stage, and the repair is chosen from its paths.
proc worst_path_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "finish: no $kind path at the $corner corner"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set new_pins [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]]
foreach corner $::env(CORNERS) {
  foreach {kind margin} [list max $::env(SETUP_SLACK_MARGIN) min 0.0] {
    set slack [worst_path_slack $kind $corner -through $new_pins]
    puts [format "finish: %s corner, %s slack through new cells %.3f ns" $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    if {$slack < $margin} {
      report_checks -through $new_pins -path_delay $kind -corner $corner -format full_clock_expanded -digits 3
      error "finish: $corner $kind slack through new cells is [format %.3f $slack] ns, under $margin ns"
    }
  }
}

# ratio-path hold at the changed registers
# The flow gives a delay cell to every register that captures from another
# of the three clocks with under 0.15 ns of hold slack, for the top's
# on-chip variation. The new cones must keep that margin.
set ratio_target 0.15
set ratio_misses 0
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch ne $capture} {
      incr ratio_misses [llength [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -through $new_pins -path_delay min -slack_max $ratio_target -group_path_count 1000]]
    }
  }
}
puts "finish: $ratio_misses ratio paths through new cells under $ratio_target ns of hold"
if {$ratio_misses > 0} {
  error "finish: ratio paths through new cells need delay cells"
}

foreach corner $::env(CORNERS) {
  puts [format "finish: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_path_slack max $corner] [worst_path_slack min $corner]]
}

check_placement
save_stage finish
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(LEVEL_DIR)/finish.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/finish.spef
read_spef $::env(LEVEL_DIR)/finish.spef
report_worst_paths finish 20
report_clock_skew > $::env(REPORTS_DIR)/finish.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/finish.clocks.rpt
set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]
write_summary finish n/a $markers

# cells and nets against the start layout
set report $::env(REPORTS_DIR)/eco.rpt
exec python3 $::env(FLOW_DIR)/scripts/eco_report.py --start [file rootname $::env(ECO_START_DB)].def \
  --final [stage_path finish def] --out $report
puts [exec head -13 $report]
