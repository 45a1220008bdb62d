source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage route

# each corner on its own parasitics
# The views and the hand-off time the slow corner on the kit's maximum set
# and the fast corner on its minimum set, and the repairs here read the
# routed layout in the same way. A weak driver on a long wire loses most on
# the maximum set. In run R29 a single-strength buffer driving 890 um into the
# power squaring met setup by 0.139 ns on the typical extraction and missed by
# 0.036 ns on the maximum set.
set route_parasitics $::env(LEVEL_DIR)/route
write_corner_parasitics $route_parasitics
read_corner_parasitics $route_parasitics
set before [instance_places]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ratio-path hold
# The top brings clk_core and the divided clocks to these pins on separate
# branches of its tree, and their on-chip variation takes up to 0.1 ns from a
# hold check between two of the three clocks, which this level can't see
# (run record R29). Registers that capture from another of the clocks with
# under 0.20 ns of hold slack get a delay cell at the input. At 0.15 ns the
# outline of release 1.3 left a clk_core to clk_half path of u_remote3 with
# +0.023 ns of flat hold (run record R42).
set ratio_target 0.20
set ratio_pins {}
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} {
      continue
    }
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -slack_max $ratio_target -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend ratio_pins [get_full_name [get_property $path endpoint]]
    }
  }
}
set ratio_pins [lsort -unique $ratio_pins]
foreach pin $ratio_pins {
  set location [location_of_iterm [sta::sta_to_db_pin [get_pins $pin]]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
    -location $location -buffer_name ratio_hold -net_name ratio_hold
}
puts "finish: [llength $ratio_pins] delay cells on ratio paths under $ratio_target ns of hold"

puts "finish: [route_changes $before $::env(REPORTS_DIR)/route.drc.rpt] nets to route again"

# plain fill cells, since decap cells next to some cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]

# the database and DEF go out before extraction, which drops the router's patches
save_stage finish
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(LEVEL_DIR)/finish.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/finish.spef
read_spef $::env(LEVEL_DIR)/finish.spef
report_worst_paths finish 20
report_clock_skew > $::env(REPORTS_DIR)/finish.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/finish.clocks.rpt

# Static drop below the level's own top straps, which its parent feeds, with
# the timer's default activity and the layer resistances of the estimates.
# Both make it several times the drop of the workload, so this is only a
# coarse second figure. The figure of record comes from make ir.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
write_summary finish n/a $markers
