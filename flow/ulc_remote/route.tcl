source [file join [file dirname [info script]] setup.tcl]
load_stage cts

set_routing_adjustments
global_route -congestion_report_file $::env(REPORTS_DIR)/route.congestion.rpt
set overflow [count_lines $::env(REPORTS_DIR)/route.congestion.rpt "*violation type*"]

# slew and load limits on the routes' own wires, long reset nets mostly
estimate_parasitics -global_routing
repair_design
repair_antennas sg13g2_antennanp -ratio_margin 20
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_paths global_route 20
write_summary global_route $overflow

detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt
set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]
check_antennas

save_stage route
write_summary route $overflow $markers
