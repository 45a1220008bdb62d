source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
load_stage floorplan

# scan flops before placement
swap_scan_flops

# The channel east of the peaks memory carries the wires between the east
# pins above it and the logic below. Logic spread into it crowded its north
# mouth by a track in global routing, so it is kept free while the cells are
# spread, and only legalization and repair place cells there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO_Y) * [$block getDbUnitsPerMicron])}]
foreach inst [block_instances] {
  if {[string match *peaks* [$inst getName]]} {
    set peaks_box [$inst getBBox]
  }
}
set channel [odb::dbBlockage_create $block [$peaks_box xMax] [expr {[$peaks_box yMin] - $halo}] \
  [$core xMax] [expr {[$peaks_box yMax] + $halo}]]
$channel setSoft

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location, then placed again around the new nets
stitch_scan_chains
global_placement -incremental -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $channel

# spare clusters after stitching, since their flops stay off the chains
place_spare_clusters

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

estimate_parasitics -placement
report_worst_paths place 20
report_design_area
save_stage place
write_summary place
