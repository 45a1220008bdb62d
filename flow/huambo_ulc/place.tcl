source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage floorplan

# scan flops before placement
swap_scan_flops

# clock sources
# The divider flops and the test muxes stand beside the clk_core pin, where
# the clock roots go, so that the divided clocks start as early as they can.
# Their outputs are the divided clocks, so repairs leave them unbuffered.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sources {}
foreach inst [flops] {
  if {[matches_any [$inst getName] $::env(DIVIDER_FLOPS)]} {
    lappend sources $inst
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port]} {
      lappend sources [[sta::sta_to_db_pin $source] getInst]
    }
  }
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core_east [[$block getCoreArea] xMax]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $core_east - $dbu} {
    continue
  }
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
}
set rows [lsort -integer -index 0 $rows]
foreach inst $sources item [lrange $rows 2 [expr {[llength $sources] + 1}]] {
  set row [lindex $item 1]
  set box [$row getBBox]
  set x [expr {[$box xMax] - 40 * $dbu - [[$inst getMaster] getWidth]}]
  set x [expr {$x - ($x - [$box xMin]) % [[$row getSite] getWidth]}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# The divider logic reads the divider flops too. A buffer beside each flop
# takes those loads, so that the flop drives its mux alone and the divided
# clock starts with a sharp edge.
foreach inst $sources {
  if {![matches_any [$inst getName] $::env(DIVIDER_FLOPS)]} {
    continue
  }
  set output [$inst findITerm Q]
  set data_loads {}
  foreach iterm [[$output getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![string match sg13g2_mux2* [$master getName]]} {
      lappend data_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $data_loads] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $data_loads] \
      -location [location_of_iterm $output] -buffer_name divider_data -net_name divider_data
  }
  set_dont_touch [get_nets -of_objects [get_pins "[$inst getName]/Q"]]
}

# The placer judges room for wires by the capacities that global routing
# will have, so that it spreads cells where routes would crowd.
set_routing_adjustments
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location, then placed again around the new nets
stitch_scan_chains
global_placement -incremental -density $::env(PLACE_DENSITY)

# Every signal port meets a buffer first, the scan ports too, so this waits
# for the chains.
buffer_ports -buffer_cell sg13g2_buf_2

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# long nets that the slew repair buffered with small cells
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement
check_scan_chains

estimate_parasitics -placement
report_worst_paths place 20
report_design_area
save_stage place
write_summary place
