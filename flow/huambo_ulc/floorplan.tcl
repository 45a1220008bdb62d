source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_layer_values

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set remotes {}
foreach index {0 1 2 3} {
  set found {}
  foreach inst [instances_of $partition] {
    if {[string match *remote$index [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $partition named *remote$index, found [llength $found]"
  }
  lappend remotes [lindex $found 0]
}
set master [[lindex $remotes 0] getMaster]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# outline
# The outline is frozen with the RTL (the specification's floorplan section
# derives it). The partitions stand in a column on the west edge, behind a
# strip of rows for the west ports' buffers, and the top's own logic takes
# the column left beside them. Height left over is shared out between the
# channels and the column's ends.
lassign $::env(DIE_SIZE) die_width die_height
set channel $::env(MACRO_CHANNEL)
set margin $::env(CORE_MARGIN)
set strip $::env(PORT_STRIP)
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / 0.42) * 0.42}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-6))}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height + 1e-6))}]
set core [list $margin_x $margin_y [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $rows * $row_height}]]
set column_width [expr {$sites * $site_width - $strip - $part_width - $channel}]
if {$column_width < $::env(TOP_COLUMN_WIDTH)} {
  error [format "the frozen outline leaves a column of %.1f um, under %s um" $column_width $::env(TOP_COLUMN_WIDTH)]
}
puts [format "outline: partitions %.2f x %.2f um, die %.2f x %.2f um, column %.1f um" \
  $part_width $part_height $die_width $die_height $column_width]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_range

# partitions
# u_remote0 stands at the north end, nearest the report and APB pins, and the
# others follow in order, so that each chain runs once down the column and
# ends in the top's own flops at mid-height.
lassign [core_box] x0 y0 x1 y1
set gap [expr {(($y1 - $y0) - 4 * $part_height) / 5.0}]
if {$gap > $channel} {
  error [format "partitions leave %.1f um gaps, over the %s um channel" $gap $channel]
}
set y [expr {$y1 - $gap}]
foreach inst $remotes {
  set y [expr {$y - $part_height}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $strip}] [expr {round($y / 0.42) * 0.42}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y - $gap}]
}
set column_x [expr {$x0 + $strip + $part_width + $channel}]
cut_rows -halo_width_x 1.92 -halo_width_y [expr {$gap / 2.0}]

# The top's logic keeps to its column and the port strip, so the rows beside
# and between the partitions are taken out. Rows there would bring Metal1
# rails, and with them the via stacks down from every TopMetal1 strap that
# crosses a channel, which take the vertical tracks that the channel is for.
set block [ord::get_db_block]
set channel_lo [expr {round(($x0 + $strip) * $dbu)}]
set channel_hi [expr {round($column_x * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $channel_lo || [$box xMin] >= $channel_hi} {
    continue
  }
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set row_x0 [$box xMin]
  set row_y [$box yMin]
  set row_x1 [$box xMax]
  odb::dbRow_destroy $row
  incr cut
  set west_sites [expr {($channel_lo - $row_x0) / $site_dbu}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient $direction $west_sites $site_dbu
  }
  set east_x [expr {$row_x0 + (($channel_hi - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {($row_x1 - $east_x) / $site_dbu}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient $direction $east_sites $site_dbu
  }
}
puts "floorplan: $cut rows cut at the channels"

# pins
# Every signal pin is placed from the pin file, so that a new netlist or new
# partition views move none of them. The report and APB pins sit on the
# north edge above the column, and the rest on the east edge with clk_core
# at its middle, beside crg.
source $::env(FLOW_DIR)/common/pins.tcl
set pin_file [pin_file_path $design]
set pins [read_pin_file $pin_file]

# Each west pin must stand level with its partition's own pin, on the same
# layer, so that it meets its buffer in the strip and the partition pin on a
# straight line. The partition covers its whole area on every layer, so the
# strip cannot carry the west bus along the edge.
set askew {}
set west 0
dict for {name entry} $pins {
  set on_west [expr {[dict get $entry x] < 1}]
  if {!$on_west && ![string match west* $name]} {
    continue
  }
  incr west
  if {![regexp {^west([0-3])_(.*)$} $name -> index bit] || !$on_west} {
    lappend askew "$name (not a partition's west pin on the west edge)"
    continue
  }
  set iterm [[lindex $remotes $index] findITerm west_$bit]
  if {$iterm eq "NULL"} {
    lappend askew "$name (no partition pin west_$bit)"
    continue
  }
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {abs($y - [dict get $entry y]) > 0.0005 || $layers ne [list [dict get $entry layer]]} {
    lappend askew [format "%s (%s at y %.3f, partition pin %s at y %.3f)" $name [dict get $entry layer] \
      [dict get $entry y] $layers $y]
  }
}
if {[llength $askew]} {
  error "$pin_file: [llength $askew] of $west west pins not level with their partition pins [pin_sample $askew]"
}
puts "pins: $west west pins level with their partition pins"
puts "pins: [place_file_pins $pins] placed from $pin_file"

source [file join [file dirname [info script]] power.tcl]

save_stage floorplan
write_summary floorplan
