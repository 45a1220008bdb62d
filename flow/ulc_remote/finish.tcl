source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage route

# ratio-path hold
# The top brings clk_core and the divided clocks to these pins on separate
# branches of its tree, and their on-chip variation takes up to 0.1 ns from a
# hold check between two of the three clocks, which this level can't see
# (run record R29). Registers that capture from another of the clocks with
# under 0.15 ns of hold slack get a delay cell at the input, on the routed
# design, and only the nets of the new cells are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/route.spef
read_spef $::env(LEVEL_DIR)/route.spef
set ratio_target 0.15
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
set ratio_cells {}
if {[llength $ratio_pins] > 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach pin $ratio_pins {
    set location [location_of_iterm [sta::sta_to_db_pin [get_pins $pin]]]
    lappend ratio_cells [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $pin] \
      -location $location -buffer_name ratio_hold -net_name ratio_hold]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach name $ratio_cells {
    foreach iterm [[$block findInst [get_full_name $name]] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/route.drc.rpt
}
puts "finish: [llength $ratio_cells] delay cells on ratio paths under $ratio_target ns of hold"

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
