source [file join [file dirname [info script]] setup.tcl]
load_stage cts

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

# partition input diodes
# A partition input reaches its gates inside the partition, so a long top
# wire into it can only be discharged on this side of the pin. Each input
# with a gate gets a diode beside it once the repairs have settled which net
# reaches the pin, since they would move the diode with the loads they
# buffer. The clock pins are left out, because their trunks end beside the
# pin and stay as balanced.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [instances_of $partition] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![$mterm hasDefaultAntennaModel]} {
      continue
    }
    if {[get_property [get_pins "[$inst getName]/[$mterm getName]"] is_clock]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
global_connect
puts "route: $diodes diodes at partition inputs"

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

# antennas left on the detailed routes
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt
  set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route.antenna.rpt]
}
puts "route: $antennas antenna violations"

save_stage route
write_summary route $overflow $markers
