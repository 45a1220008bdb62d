source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_layer_values

# memories by master and name
proc memory {master pattern} {
  set found {}
  foreach inst [instances_of $master] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set bins0 [memory $bin_master *bins0*]
set bins1 [memory $bin_master *bins1*]
set fft0 [memory $delay_master *fft0*]
set fft1 [memory $delay_master *fft1*]
set fft2 [memory $delay_master *fft2*]
set fft3 [memory $delay_master *fft3*]
set peaks [memory $delay_master *peaks*]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc width_of {inst} { return [expr {[[$inst getMaster] getWidth] / double($::dbu)}] }
proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double($::dbu)}] }

# outline
# The outline is frozen with the RTL (the specification's floorplan section
# derives it), so that a later netlist cannot move the block that the chip
# plans around. The floorplan check holds the starting utilization to it.
lassign $::env(DIE_SIZE) die_width die_height
set margin $::env(CORE_MARGIN)
set channel $::env(MACRO_CHANNEL)
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / 0.42) * 0.42}]
set sites [expr {int(floor(($die_width - 2 * $margin_x) / $site_width + 1e-6))}]
set rows [expr {int(floor(($die_height - 2 * $margin_y) / $row_height + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die [list 0 0 $die_width $die_height]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set row_width [expr {[width_of $bins0] + [width_of $fft0] + [width_of $fft1] + 3 * $channel}]
if {$core_width < $row_width} {
  error [format "memory rows need %.1f um, the frozen core is %.1f um wide" $row_width $core_width]
}
puts [format "outline: cells %.0f um2, memories %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  [area_of [standard_cells]] [area_of [block_instances]] $core_width $core_height $die_width $die_height]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layer_range

# memories
# Rows run along the north and south edges with the pin edges turned to the
# logic between them, bins at the west end where the bins arrive.
lassign [core_box] x0 y0 x1 y1
proc snap {value} { return [expr {round($value / 0.48) * 0.48}] }

# A pin edge that lies near the far side of a global-routing cell (7.2 um,
# 15 tracks) leaves that cell almost wholly under the memory, and the wires
# to the pins then crowd the cell beside it, which overflowed at the north
# bin memory's clock pin (run record R24). Each memory therefore moves away
# from the core edge until at least half of that cell is free.
set gcell 7.2
proc north_y {top height} {
  set edge [expr {$top - $height}]
  set free [expr {fmod($edge, $::gcell)}]
  if {$free < $::gcell / 2} {
    set edge [expr {$edge - $free - $::gcell / 4}]
  }
  return [expr {round($edge * 200) / 200.0}]
}
proc south_y {bottom height} {
  set edge [expr {$bottom + $height}]
  set free [expr {$::gcell - fmod($edge, $::gcell)}]
  if {$free < $::gcell / 2} {
    set edge [expr {$edge + $free + $::gcell / 4}]
  }
  return [expr {round(($edge - $height) * 200) / 200.0}]
}

set x $x0
foreach north [list $bins0 $fft0 $fft1] south [list $bins1 $fft2 $fft3] {
  place_macro -macro_name [$north getName] -location [list [snap $x] [north_y $y1 [height_of $north]]] \
    -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list [snap $x] [south_y $y0 [height_of $south]]] \
    -orientation MX -exact
  set x [expr {$x + [width_of $north] + $channel}]
}

# The peaks memory stands in the lower half of the band, a channel of the
# full 40 um from the east edge. East pins level with it crowded their wires
# into a 20 um channel, which overflowed in global routing, so the pins keep
# clear of it and the channel is left to the clock trunks and to the logic
# on either side. The clock pins at mid-height stand above it.
set band_low [expr {[south_y $y0 [height_of $bins1]] + [height_of $bins1]}]
set band_high [north_y $y1 [height_of $bins0]]
set halo_y $::env(MACRO_HALO_Y)
set peaks_x [expr {ceil(($x1 - 2 * $channel - [width_of $peaks]) / 0.48) * 0.48}]
set peaks_y [expr {ceil(($band_low + $halo_y - $y0) / $row_height) * $row_height + $y0}]
place_macro -macro_name [$peaks getName] -location [list $peaks_x $peaks_y] -orientation R0 -exact

foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x [expr {$channel / 2.0}] -halo_width_y $::env(MACRO_HALO_Y)

# pins
# Every signal pin, the clock pins included, is placed from the pin file, so
# that a new netlist moves none of them.
source $::env(FLOW_DIR)/common/pins.tcl
set pin_file [pin_file_path $design]
set pins [read_pin_file $pin_file]

# West pins must stay in the band between the bin memories, which stand
# against the west edge, and east pins off the stretch level with the peaks
# memory, whose channel is left to the clock trunks.
set peaks_top [expr {$peaks_y + [height_of $peaks]}]
set blocked {}
dict for {name entry} $pins {
  set x [dict get $entry x]
  set y [dict get $entry y]
  if {$x < 1} {
    set free [expr {$y > $band_low + $halo_y && $y < $band_high - $halo_y}]
  } elseif {$x > $die_width - 1} {
    set free [expr {$y < $peaks_y - $halo_y || $y > $peaks_top + $halo_y}]
  } else {
    set free 0
  }
  if {!$free} {
    lappend blocked $name
  }
}
if {[llength $blocked]} {
  error "$pin_file: [llength $blocked] pins off the free stretches of the west and east edges [pin_sample $blocked]"
}
puts "pins: [place_file_pins $pins] placed from $pin_file"

# power grid
source [file join [file dirname [info script]] power.tcl]

save_stage floorplan
write_summary floorplan
