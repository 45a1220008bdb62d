source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_db [stage_path edit odb]
set_layer_values
set_layer_range
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_adjustments
set block [ord::get_db_block]

set changed {}
set in [open $::env(ECO_CHANGES)]
while {[gets $in line] >= 0} {
  lassign $line kind name
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: changed net $name is not in the database"
    }
    lappend changed $net
  }
}
close $in

# The edit ran in another session, so its changes are replayed to the
# incremental router: one pin of each changed net is taken off and put back,
# which marks the net for routing.
global_route -start_incremental
foreach net $changed {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "route: [llength $changed] nets routed again"

set drc_report $::env(REPORTS_DIR)/route.drc.rpt
detailed_route -output_drc $drc_report
set markers [count_lines $drc_report "*violation type*"]

# Each repair of antennas reroutes wires, which can break the rule again, so
# the repair is repeated after every detailed route, three rounds at most.
set antenna_rounds 0
while {$antenna_rounds < 3 && [repair_antennas sg13g2_antennanp]} {
  incr antenna_rounds
  detailed_route -output_drc $drc_report
  set markers [count_lines $drc_report "*violation type*"]
}
set antennas [check_antennas]
puts "route: $antennas antenna violations after $antenna_rounds repair rounds"

# plain fill cells in the gaps, since decap cells next to some cells break M1.b
filler_placement -prefix [string toupper $::env(ECO_PREFIX)]FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage route
estimate_parasitics -global_routing
write_summary route n/a $markers
