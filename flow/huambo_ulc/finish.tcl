source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage route

# setup on each corner's own parasitics
# The hand-off's slow view times the top on the kit's maximum set, which
# took the combiner's longest sums to 0.012 ns of slack where the typical
# extraction left 0.04 ns more, so the repair reads that set too.
set route_parasitics $::env(LEVEL_DIR)/route
write_corner_parasitics $route_parasitics
read_corner_parasitics $route_parasitics
set before [instance_places]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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

# static drop below the level's own top straps, which its parent feeds
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}
write_summary finish n/a $markers
