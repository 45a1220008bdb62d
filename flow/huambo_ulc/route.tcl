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
  define_scene shift_$corner -mode shift -liberty [concat [kit_libs $corner] [dict get $views $corner]]
}
read_sdc [file join $::env(FLOW_DIR) .. constraints $design.shift.sdc]
set_propagated_clock [all_clocks]
set_mode func

# shift-mode outputs
# The flow check and sign-off read the shift constraints one corner at a
# time, and at the fast corner their clk_core reference lands on the core
# tree. With both corners loaded it lands on a divided tree, which bypasses
# its divider in shift mode and is clocked about 0.25 ns earlier, so this
# session sees the hold of outputs from divided-clock registers as that much
# better than it is. Those outputs get a longer delay cell to cover it.
foreach port [get_ports -filter "direction == output" {east_* rpt_*}] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  if {![string match sg13g2_dlygate* [get_property $driver ref_name]]} {
    error "[get_full_name $port] has no delay cell"
  }
  unset_dont_touch $driver
  replace_cell $driver sg13g2_dlygate4sd3_1
  set_dont_touch $driver
}
set scan_outputs {}
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] clock chains
  lassign [split $chains -] first last
  if {$last eq ""} {
    set last $first
  }
  if {$clock in {clk_half clk_quarter}} {
    for {set chain $first} {$chain <= $last} {incr chain} {
      lappend scan_outputs scan_out\[$chain\]
    }
  }
}
puts "route: [delay_ports [get_ports $scan_outputs] sg13g2_dlygate4sd3_1] scan outputs with a delay cell"

# input ports that lost their buffer
# The tree stage's timing repair can remove a buffer that an earlier repair
# put behind an input port, and leave the port driving logic (rst_n did, on
# the netlists of release 1.3.3). Such loads get a buffer beside the pin
# again. The test controls are constant in each mode and keep their loads.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in {test_mode scan_en}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 6 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 6 * $dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer -net_name port_net
  lappend rebuffered [$bterm getName]
}
detailed_placement
puts "route: [llength $rebuffered] input ports given a buffer again ([join $rebuffered {, }])"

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
set overflow_first $overflow
set overflow [global_route_overflow $congestion_report]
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
