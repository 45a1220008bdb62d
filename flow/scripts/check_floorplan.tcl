set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set failures 0
set skipped 0
# CHECK_ITEMS, a list of patterns, limits the run to the items whose text
# matches one of them, as where a later layout keeps the floorplan
proc item {ok text} {
  set patterns [env_or CHECK_ITEMS ""]
  if {$patterns ne "" && ![llength [lmap pattern $patterns {if {[string match $pattern $text]} {set pattern} continue}]]} {
    incr ::skipped
    return
  }
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

set level $::env(LEVEL)
set floorplan_def [file join $::env(LEVEL_DIR) [env_or CHECK_FLOORPLAN_DEF floorplan.def]]
set placed_def [file join $::env(LEVEL_DIR) [env_or CHECK_PLACED_DEF place.def]]
foreach file [list $floorplan_def $placed_def] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
read_def $floorplan_def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [core_box] cx0 cy0 cx1 cy1
set die [$block getDieArea]
set dx0 [expr {[$die xMin] / $dbu}]
set dy0 [expr {[$die yMin] / $dbu}]
set dx1 [expr {[$die xMax] / $dbu}]
set dy1 [expr {[$die yMax] / $dbu}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
proc find_block {pattern} {
  set found {}
  foreach inst [block_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL  one block instance matches $pattern, found [llength $found]"
    incr ::failures
    return ""
  }
  return [lindex $found 0]
}
proc within {value low high} {
  return [expr {$value >= $low - 0.01 && $value <= $high + 0.01}]
}
set channel_limit 40.0

# utilization and outline
lassign $::env(DIE_SIZE) frozen_width frozen_height
item [expr {abs($dx1 - $dx0 - $frozen_width) < 0.005 && abs($dy1 - $dy0 - $frozen_height) < 0.005}] \
  [format "die %.2f x %.2f um (frozen %.2f x %.2f um)" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $frozen_width $frozen_height]
set use [utilization_pct]
if {$level eq "ulc_remote"} {
  set target $::env(CORE_UTILIZATION)
  item [expr {abs($use - $target) <= 1.0}] [format "starting utilization %.2f%% (target %s%% within a point)" $use $target]
  set rows [expr {round(($cy1 - $cy0) / 3.78)}]
  item [expr {$rows == $::env(PARTITION_ROWS)}] "core rows $rows (target $::env(PARTITION_ROWS))"
} else {
  set ratio [expr {($dy1 - $dy0) / ($dx1 - $dx0)}]
  item [expr {abs($ratio - $::env(TOP_ASPECT_RATIO)) <= 0.01}] [format "outline %.1f x %.1f um, height over width %.3f (target %s)" \
    [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $ratio $::env(TOP_ASPECT_RATIO)]
  puts [format "info  utilization %.2f%%" $use]
}

# macros: rows, orientation and channels
if {$level eq "ulc_remote"} {
  set north {}
  set south {}
  foreach pattern {*bins0* *fft0* *fft1*} {
    lappend north [find_block $pattern]
  }
  foreach pattern {*bins1* *fft2* *fft3*} {
    lappend south [find_block $pattern]
  }
  set peaks [find_block *peaks*]
  foreach row [list north south] orient {R0 MX} {
    set previous ""
    foreach inst [set $row] {
      if {$inst eq ""} {
        continue
      }
      lassign [box_of $inst] x0 y0 x1 y1
      set name [$inst getName]
      item [expr {[$inst getOrient] eq $orient}] "$name in the $row row is $orient ([$inst getOrient])"
      if {$row eq "north"} {
        item [within [expr {$cy1 - $y1}] 0 $channel_limit] [format "%s to the north core edge %.2f um" $name [expr {$cy1 - $y1}]]
      } else {
        item [within [expr {$y0 - $cy0}] 0 $channel_limit] [format "%s to the south core edge %.2f um" $name [expr {$y0 - $cy0}]]
      }
      if {$previous eq ""} {
        item [within [expr {$x0 - $cx0}] 0 $channel_limit] [format "%s to the west core edge %.2f um" $name [expr {$x0 - $cx0}]]
      } else {
        set gap [expr {$x0 - [lindex [box_of $previous] 2]}]
        item [within $gap 0 $channel_limit] [format "channel %s to %s %.2f um" [$previous getName] $name $gap]
      }
      set previous $inst
    }
  }
  if {$peaks ne ""} {
    lassign [box_of $peaks] x0 y0 x1 y1
    set band_low [lindex [box_of [lindex $south 0]] 3]
    set band_high [lindex [box_of [lindex $north 0]] 1]
    item [expr {[$peaks getOrient] eq "R0"}] "[$peaks getName] is R0 ([$peaks getOrient])"
    item [expr {$y0 >= $band_low && $y1 <= $band_high}] [format "%s in the middle band (%.1f to %.1f um)" [$peaks getName] $y0 $y1]
    item [within [expr {$cx1 - $x1}] 0 $channel_limit] [format "%s to the east core edge %.2f um" [$peaks getName] [expr {$cx1 - $x1}]]
  }
} else {
  set previous ""
  set partitions {}
  foreach index {0 1 2 3} {
    set inst [find_block "*remote$index"]
    lappend partitions $inst
    if {$inst eq ""} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set name [$inst getName]
    item [expr {[$inst getOrient] eq "R0"}] "$name is R0 ([$inst getOrient])"
    item [within [expr {$x0 - $cx0}] 0 $channel_limit] [format "%s to the west core edge %.2f um" $name [expr {$x0 - $cx0}]]
    if {$previous eq ""} {
      item [within [expr {$cy1 - $y1}] 0 $channel_limit] [format "%s to the north core edge %.2f um" $name [expr {$cy1 - $y1}]]
    } else {
      set gap [expr {[lindex [box_of $previous] 1] - $y1}]
      item [within $gap 0 $channel_limit] [format "channel %s to %s %.2f um" [$previous getName] $name $gap]
    }
    set previous $inst
  }
  if {$previous ne ""} {
    set gap [expr {[lindex [box_of $previous] 1] - $cy0}]
    item [within $gap 0 $channel_limit] [format "%s to the south core edge %.2f um" [$previous getName] $gap]
  }
}

# pin sides
set column_x0 $cx0
foreach inst [block_instances] {
  set column_x0 [expr {max($column_x0, [lindex [box_of $inst] 2])}]
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set side [expr {abs($x - $dx0) < 1 ? "west" : abs($x - $dx1) < 1 ? "east" : abs($y - $dy1) < 1 ? "north" : abs($y - $dy0) < 1 ? "south" : "inside"}]
  incr count
  if {$level eq "ulc_remote"} {
    set want [expr {[string match west_* $name] ? "west" : "east"}]
    set ok [expr {$side eq $want}]
  } elseif {[regexp {^west([0-3])_} $name -> index]} {
    set want "west beside u_remote$index"
    set inst [lindex $partitions $index]
    set ok [expr {$side eq "west" && $inst ne "" && [within $y [lindex [box_of $inst] 1] [lindex [box_of $inst] 3]]}]
  } elseif {[string match rpt_* $name] || [string match apb_* $name] || $name in {pclk presetn}} {
    set want "north above the column"
    set ok [expr {$side eq "north" && $x >= $column_x0}]
  } else {
    set want east
    set ok [expr {$side eq "east"}]
  }
  if {!$ok} {
    lappend wrong "$name ($side, wanted $want)"
  }
}
item [expr {[llength $wrong] == 0}] "pin sides: $count pins, [llength $wrong] misplaced [lrange $wrong 0 5]"

# pin positions against the pin file
source $::env(FLOW_DIR)/common/pins.tcl
set pin_file [pin_file_path $level]
if {[catch {set differences [pin_differences [read_pin_file $pin_file]]} message]} {
  item 0 "pin positions: $message"
} else {
  item [expr {[llength $differences] == 0}] "pin positions: $count pins against $pin_file, [llength $differences] differ"
  foreach difference $differences {
    puts "      $difference"
  }
}

# routing layers
set top_layer [expr {$level eq "ulc_remote" ? "Metal5" : "TopMetal1"}]
item [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "top routing layer $::env(MAX_ROUTING_LAYER) (target $top_layer)"
set routed_def [file join $::env(LEVEL_DIR) [env_or CHECK_ROUTED_DEF route.def]]
if {[file exists $routed_def]} {
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  set in [open $routed_def]
  set in_nets 0
  while {[gets $in line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer_name]} {
      set layer [$tech findLayer $layer_name]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        dict incr above $layer_name
      }
    }
  }
  close $in
  item [expr {[dict size $above] == 0}] "routed signal wires above $top_layer: [expr {[dict size $above] ? $above : "none"}]"
}

# scan chains, traced through the placed design's nets
proc excluded_from_scan {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set in [open $placed_def]
set pins_of {}
set net_of {}
set master_of {}
set in_nets 0
set net ""
while {[gets $in line] >= 0} {
  if {!$in_nets && [regexp {^\s*-\s+(\S+)\s+(sg13g2_\S+)} $line -> inst master]} {
    dict set master_of [string map [list "\\" ""] $inst] $master
    continue
  }
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net $name
  }
  foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
    set inst [string map [list "\\" ""] $inst]
    dict lappend pins_of $net [list $inst $pin]
    dict set net_of "$inst $pin" $net
  }
}
close $in

set chain_count 0
set longest 0
set total 0
set broken {}
set first_chain [expr {$level eq "ulc_remote" ? 16 : 18}]
for {set index 0} {$index < $first_chain} {incr index} {
  set key "PIN scan_in\[$index\]"
  if {![dict exists $net_of $key]} {
    lappend broken "$index: scan_in not connected"
    continue
  }
  # The chain is the one way from scan_in to scan_out over scan inputs,
  # buffers and blocks. Functional loads of the flops are not followed.
  set queue [list [list [dict get $net_of $key] 0]]
  set seen {}
  set ended 0
  while {[llength $queue] > 0 && !$ended} {
    lassign [lindex $queue 0] net length
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach member [dict get $pins_of $net] {
      lassign $member inst pin
      set next ""
      if {$inst eq "PIN" && $pin eq "scan_out\[$index\]"} {
        set ended 1
        break
      } elseif {$pin eq "SCD"} {
        set next [list "$inst Q" [expr {$length + 1}]]
        if {[excluded_from_scan $inst]} {
          lappend broken "$index: $inst is left out of scan but on the chain"
        }
      } elseif {$pin eq "A" && [dict exists $master_of $inst] && [string match sg13g2_buf_* [dict get $master_of $inst]]} {
        set next [list "$inst X" $length]
      } elseif {$pin eq "A" && [dict exists $master_of $inst] && [string match sg13g2_inv_* [dict get $master_of $inst]]} {
        set next [list "$inst Y" $length]
      } elseif {$pin eq "scan_in\[$index\]" && $inst ne "PIN"} {
        set next [list "$inst scan_out\[$index\]" $length]
      }
      if {$next ne "" && [dict exists $net_of [lindex $next 0]]} {
        lappend queue [list [dict get $net_of [lindex $next 0]] [lindex $next 1]]
      }
    }
  }
  if {!$ended} {
    lappend broken "$index: does not reach scan_out"
    continue
  }
  incr chain_count
  incr total $length
  set longest [expr {max($longest, $length)}]
}
item [expr {$chain_count == $first_chain && [llength $broken] == 0}] \
  "scan chains: $chain_count of $first_chain complete, $total flops [lrange $broken 0 3]"
item [expr {$longest <= $::env(SCAN_MAX_LENGTH)}] "longest chain $longest flops of this level (limit $::env(SCAN_MAX_LENGTH))"

if {$skipped > 0} {
  puts "note  $skipped items outside CHECK_ITEMS not judged in this run"
}
puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
