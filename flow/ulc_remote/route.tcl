source [file join [file dirname [info script]] setup.tcl]
load_stage cts

# first cell of each input beside its pin
# The top counts the wire from an input pin to its first cell as part of its
# own net, and a first cell placed 175 um from its pin left a Metal3 run that
# broke the antenna rule at the top, where no diode can reach it. A lone
# buffer or delay cell is moved next to its pin, and a port that drives other
# cells gets a buffer there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 6 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 6 * $dbu)}]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[$first getMaster] getName]]} {
    lassign [$first getLocation] cell_x cell_y
    if {hypot($cell_x - $x, $cell_y - $y) > 10 * $dbu} {
      $first setLocation $x $y
      $first setPlacementStatus PLACED
      incr moved
    }
  } else {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
}
detailed_placement
puts "route: $moved input buffers moved beside their pins, $added added"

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
ratio_hold_uncertainty

set congestion_report $::env(REPORTS_DIR)/route.congestion.rpt
set_routing_adjustments
set overflow [global_route_overflow $congestion_report]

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
set overflow_first $overflow
set overflow [global_route_overflow $congestion_report]
puts "route: $overflow_first congested gcells after the first global route, $overflow before detailed routing"
estimate_parasitics -global_routing
report_worst_paths global_route 20
write_summary global_route $overflow

detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt
set markers [count_lines $::env(REPORTS_DIR)/route.drc.rpt "*violation type*"]
check_antennas

save_stage route
write_summary route $overflow $markers
