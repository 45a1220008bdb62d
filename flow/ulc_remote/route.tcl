source [file join [file dirname [info script]] setup.tcl]
load_stage cts

# shift mode beside the functional one
# The repairs below work on every scene, so the shift constraints get a mode
# of their own with a scene at each corner, and shift paths get hold repair.
# Naming a mode drops the constraints of the unnamed one, so the functional
# constraints are read again as mode func first.
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty [kit_libs $corner]
}
read_sdc [file join $::env(FLOW_DIR) .. constraints $design.shift.sdc]
set_propagated_clock [all_clocks]
set_mode func

# The router writes no congestion report when nothing overflows, so an old
# one is removed first.
set congestion_report $::env(REPORTS_DIR)/route.congestion.rpt
file delete -force $congestion_report
set_routing_adjustments
global_route -congestion_report_file $congestion_report
set overflow [count_lines $congestion_report "*violation type*"]

# slew and load limits on the routes' own wires, long reset nets mostly
estimate_parasitics -global_routing
repair_design
repair_antennas sg13g2_antennanp -ratio_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The incremental update reroutes the repaired nets in a few passes and can
# leave overflow behind, so the guides for detailed routing come from a
# whole route of the final netlist.
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report
set overflow_first $overflow
set overflow [count_lines $congestion_report "*violation type*"]
puts "route: $overflow_first congested gcells after the first global route, $overflow before detailed routing"
estimate_parasitics -global_routing
report_worst_paths global_route 20
write_summary global_route $overflow

detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt
set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]
check_antennas

save_stage route
write_summary route $overflow $markers
