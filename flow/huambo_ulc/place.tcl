source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/clocks.tcl
source $::env(FLOW_DIR)/common/spares.tcl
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

# combiner block
# The combiner's logic, from its registers back to other registers and to
# the partitions' pins, is held to a block across the column at the height of
# the partitions' bin ports while the placer spreads the cells, so that the
# wires of its products run across the column and leave its length to the
# partitions' nets. The block is as wide as the column leaves between a
# lane beside the channel and the clock sources and egress, and as tall as
# its cells need at BLOCK_DENSITY. Against the channel, it took the upright
# tracks that the nets between partitions need there. The fence goes once the cells are placed, so that later buffers
# and legalizing are not held by it.
set members {}
foreach inst [flops] {
  if {[matches_any [$inst getName] $::env(BLOCK_REGISTERS)]} {
    dict set members [$inst getName] $inst
  }
}
set frontier [dict values $members]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential] || [$cell isFixed]
            || [dict exists $members [$cell getName]]} {
          continue
        }
        dict set members [$cell getName] $cell
        lappend next $cell
      }
    }
  }
  set frontier $next
}
set block_area [area_of [dict values $members]]

set bin_pins {}
set partition_east 0
foreach inst [block_instances] {
  set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  foreach iterm [$inst getITerms] {
    if {[string match $::env(BLOCK_PINS) [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend bin_pins [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {[llength $bin_pins] == 0} {
  error "no partition pins match $::env(BLOCK_PINS)"
}
set block_y [expr {round([tcl::mathop::+ {*}$bin_pins] / double([llength $bin_pins]))}]
set block_x0 [expr {$partition_east + round(($::env(MACRO_CHANNEL) + $::env(BLOCK_WEST_GAP)) * $dbu)}]
set block_x1 [expr {$core_east - round($::env(BLOCK_EAST_GAP) * $dbu)}]
set block_height [expr {round($block_area * $dbu * $dbu / ($block_x1 - $block_x0) / $::env(BLOCK_DENSITY))}]
set block_y0 [expr {$block_y - $block_height / 2}]
set region [odb::dbRegion_create $block combiner_block]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $block_x0 $block_y0 $block_x1 [expr {$block_y0 + $block_height}]
set group [odb::dbGroup_create $region combiner_block]
foreach inst [dict values $members] {
  $group addInst $inst
}

# The lane itself is kept free of the other cells while they are spread, so
# that the nets between partitions find upright tracks beside the channel
# along the whole column.
set core [$block getCoreArea]
set lane_x0 [expr {$partition_east + round($::env(MACRO_CHANNEL) * $dbu)}]
set lanes {}
if {$block_x0 > $lane_x0} {
  set lane [odb::dbBlockage_create $block $lane_x0 [$core yMin] $block_x0 [$core yMax]]
  $lane setSoft
  lappend lanes $lane
}
puts [format "combiner block: %d cells, %.0f um2, %.1f x %.1f um at y %.1f to %.1f um" [dict size $members] $block_area \
  [expr {($block_x1 - $block_x0) / double($dbu)}] [expr {$block_height / double($dbu)}] \
  [expr {$block_y0 / double($dbu)}] [expr {($block_y0 + $block_height) / double($dbu)}]]

# The placer judges room for wires by the capacities that global routing
# will have, so that it spreads cells where routes would crowd.
set_routing_adjustments
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location, then placed again around the new nets
stitch_scan_chains
global_placement -incremental -density $::env(PLACE_DENSITY)
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach lane $lanes {
  odb::dbBlockage_destroy $lane
}

# spare clusters in the column, after stitching, since their flops stay off
# the chains
place_spare_clusters $partition_east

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
