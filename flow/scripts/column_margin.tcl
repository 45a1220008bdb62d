source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set stage $::env(MARGIN_STAGE)
set database [stage_path $stage odb]
if {![file readable $database]} {
  error "cannot read $database"
}
load_stage $stage
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# The router keeps the nets that have wires as they are and routes only the
# others, so the detailed wires are dropped, in memory only.
set routed 0
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr routed
  }
}
if {$nets == 0} {
  error "$database holds no signal net"
}

# upright layers and their reserves
set base {}
foreach item $::env(ROUTING_ADJUSTMENTS) {
  lassign [split $item :] name share
  dict set base $name $share
}
set low [[$tech findLayer [env_or MIN_ROUTING_LAYER Metal2]] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set upright {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
    continue
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    lappend upright [$layer getName]
    if {![dict exists $base [$layer getName]]} {
      dict set base [$layer getName] 0
    }
  }
}
if {[llength $upright] == 0} {
  error "no upright routing layer between the minimum and maximum routing layers"
}

proc set_reserve {extra} {
  foreach {name share} $::base {
    if {$name in $::upright} {
      set share [expr {min($share + $extra, 1.0)}]
    }
    set_global_routing_layer_adjustment $name $share
  }
}

# column
set partition_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
  }
}
if {$partition_east == 0} {
  error "$database holds no partition"
}
set die [$block getDieArea]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  error "$database has no gcell grid"
}
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc gcell_index {lines value} {
  return [expr {min(max([lsearch -sorted -integer -bisect $lines $value], 0), [llength $lines] - 2)}]
}

# free upright tracks of each column gcell
# A track counts only where no supply shape on its layer touches it inside
# the gcell, the way via stacks under the straps take whole tracks.
set blockages {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $partition_east} {
        continue
      }
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
          lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
          lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
      } else {
        lappend layers [[$box getTechLayer] getName]
      }
      foreach name $layers {
        if {$name in $upright} {
          dict lappend blockages $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
foreach name $upright {
  set layer [$tech findLayer $name]
  set tracks [$block findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    error "$database has no tracks on $name"
  }
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set rows [expr {[llength $grid_y] - 1}]
  set column_tracks {}
  foreach x [lsort -integer [$tracks getGridX]] {
    if {$x > $partition_east} {
      lappend column_tracks $x
    }
  }
  foreach x $column_tracks {
    set gx [gcell_index $grid_x $x]
    for {set gy 0} {$gy < $rows} {incr gy} {
      dict incr free($name) "$gx $gy"
    }
  }
  if {[dict exists $blockages $name]} {
    set taken {}
    foreach box [dict get $blockages $name] {
      lassign $box x0 y0 x1 y1
      set first [expr {max([lsearch -sorted -integer -bisect $column_tracks [expr {$x0 - $half}]], 0)}]
      foreach x [lrange $column_tracks $first end] {
        if {$x - $half >= $x1} {
          break
        }
        if {$x + $half <= $x0} {
          continue
        }
        set gx [gcell_index $grid_x $x]
        for {set gy [gcell_index $grid_y $y0]} {$gy <= [gcell_index $grid_y [expr {$y1 - 1}]]} {incr gy} {
          dict set taken "$x $gy" [list $gx $gy]
        }
      }
    }
    foreach cell [dict values $taken] {
      dict incr free($name) $cell -1
    }
  }
}

# upright use of the column's gcell edges, from the route guides
proc edge_use {guide_file} {
  global grid_x grid_y upright partition_east
  set use {}
  set in [open $guide_file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 5 || [lindex $line 4] ni $upright} {
      continue
    }
    lassign $line x0 y0 x1 y1 name
    if {$x1 <= $partition_east} {
      continue
    }
    set gx [gcell_index $grid_x [expr {($x0 + $x1) / 2}]]
    set gy0 [gcell_index $grid_y $y0]
    set gy1 [gcell_index $grid_y [expr {$y1 - 1}]]
    for {set gy $gy0} {$gy < $gy1} {incr gy} {
      dict incr use "$name $gx $gy"
    }
  }
  close $in
  return $use
}

set congestion_report $::env(REPORTS_DIR)/column_margin.congestion.rpt
set guide_file $::env(REPORTS_DIR)/column_margin.guide
set step $::env(MARGIN_STEP)
set limit $::env(MARGIN_LIMIT)
# The router's result is not monotonic in the reserve, so the scan goes on
# until three steps in a row are congested and the last clean step is given
# beside the margin.
set beyond 3
set congested_run 0
set last_clean ""
set first_report $::env(REPORTS_DIR)/column_margin_first.congestion.rpt
file delete -force $first_report
set steps {}
set margin ""
set failed ""
for {set index 0} {$index * $step <= $limit + 1e-9} {incr index} {
  set extra [expr {$index * $step}]
  set_reserve $extra
  if {$index == 0} {
    file delete -force $guide_file
    set overflow [global_route_overflow $congestion_report -allow_congestion -guide_file $guide_file]
  } else {
    set overflow [global_route_overflow $congestion_report -allow_congestion]
  }
  lappend steps $extra $overflow
  if {$index == 0} {
    if {![file readable $guide_file]} {
      error "the global route wrote no guides"
    }
    set use [edge_use $guide_file]
    if {[dict size $use] == 0} {
      error "the guides hold no upright wire in the column"
    }
  }
  if {$overflow > 0 && $failed eq ""} {
    set failed $extra
    file copy -force $congestion_report $first_report
  }
  if {$overflow > 0} {
    incr congested_run
  } else {
    set congested_run 0
    set last_clean $extra
  }
  if {$failed eq ""} {
    set margin $extra
  } elseif {$congested_run >= $beyond} {
    break
  }
}

# fullest gcell edges of the column at the stage's own reserves
# Use and capacity are summed over the upright layers, as the router's
# congestion report gives them.
set edges {}
foreach {key count} $use {
  lassign $key name gx gy
  set tracks [expr {min([dict get $free($name) "$gx $gy"], [dict get $free($name) "$gx [expr {$gy + 1}]"])}]
  set capacity [expr {int(floor($tracks * (1.0 - [dict get $base $name])))}]
  dict set edges "$gx $gy" $name [list $count $capacity]
}
set ratios {}
set full 0
set near 0
foreach {cell layers} $edges {
  set used 0
  set capacity 0
  foreach name $upright {
    if {[dict exists $layers $name]} {
      lassign [dict get $layers $name] layer_used layer_capacity
    } else {
      set layer_used 0
      set tracks [expr {min([dict get $free($name) $cell], [dict get $free($name) "[lindex $cell 0] [expr {[lindex $cell 1] + 1}]"])}]
      set layer_capacity [expr {int(floor($tracks * (1.0 - [dict get $base $name])))}]
    }
    incr used $layer_used
    incr capacity $layer_capacity
  }
  set ratio [expr {$capacity > 0 ? double($used) / $capacity : 99.0}]
  if {$ratio >= 1.0} {
    incr full
  } elseif {$ratio >= 0.9} {
    incr near
  }
  lappend ratios [list $ratio {*}$cell $used $capacity]
}
set ratios [lsort -real -decreasing -index 0 $ratios]

set result [open $::env(REPORTS_DIR)/column_margin_$stage.rpt w]
puts $result [format "%s stage, %d of %d signal nets had detailed wires, which were dropped" $stage $routed $nets]
puts $result "upright layers [join $upright {, }], reserves raised in steps of $step up to $limit"
puts $result ""
puts $result [format "%-8s %s" reserve "congested gcells"]
foreach {extra overflow} $steps {
  puts $result [format "+%-7.2f %d" $extra $overflow]
}
if {$failed ne ""} {
  puts $result ""
  puts $result [format "congested gcells at +%.2f (capacity and usage of all upright layers)" $failed]
  set in [open $first_report]
  set listed 0
  while {[gets $in line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity used]} {
      set pair "$used of $capacity"
    } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      puts $result [format "  %8.2f - %8.2f, %8.2f - %8.2f um  %s" $x0 $x1 $y0 $y1 $pair]
      incr listed
    }
  }
  close $in
  if {$listed != [dict get $steps $failed]} {
    error "$first_report lists $listed of [dict get $steps $failed] congested gcells"
  }
}
puts $result ""
puts $result [format "column gcell edges east of x = %.2f um at the stage's reserves: %d full, %d at 90%% or more" \
  [expr {$partition_east / double($dbu)}] $full $near]
puts $result [format "%-26s %5s %8s %6s" "edge at x, y (um)" used capacity use]
foreach item [lrange $ratios 0 9] {
  lassign $item ratio gx gy used capacity
  puts $result [format "%9.2f, %9.2f           %5d %8d %5.0f%%" \
    [expr {[lindex $grid_x $gx] / double($dbu)}] [expr {[lindex $grid_y [expr {$gy + 1}]] / double($dbu)}] \
    $used $capacity [expr {100 * $ratio}]]
}
puts $result ""
if {$margin eq ""} {
  puts $result "column_margin: congested at the stage's own reserves"
} elseif {$failed eq ""} {
  puts $result [format "column_margin: +%.2f or more on %s (no congested gcell up to the limit)" $margin [join $upright ", "]]
} else {
  puts $result [format "column_margin: +%.2f on %s (first congested at +%.2f, last clean at +%.2f)" \
    $margin [join $upright ", "] $failed $last_clean]
}
close $result
