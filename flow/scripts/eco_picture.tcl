set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_def $::env(LEVEL_DIR)/finish.def

# the cells that the ECO added, highlighted over the whole partition and
# over the region that holds them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_CELL_PATTERN) [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  puts "FAIL no cell matches $::env(ECO_CELL_PATTERN)"
  exit 1
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
  set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
  set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
puts [format "eco picture: %d cells within %.1f %.1f %.1f %.1f um" [llength $added] $x0 $y0 $x1 $y1]

# The viewer draws no highlight in an image, so the added cells are shown
# alone among the memories, in this session's copy of the design.
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_CELL_PATTERN) [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set plain [list -display_option {"Layers/*" false} -display_option {"Nets/*" false}]
save_image -width [env_or PICTURE_WIDTH 1600] {*}$plain $::env(PICTURE_FILE)

set margin 30
save_image -width 1200 -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {*}$plain [file rootname $::env(PICTURE_FILE)]_detail.png
