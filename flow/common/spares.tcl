# spare cell clusters

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc squared_distance {a b} {
  set dx [expr {[lindex $a 0] - [lindex $b 0]}]
  set dy [expr {[lindex $a 1] - [lindex $b 1]}]
  return [expr {double($dx) * $dx + double($dy) * $dy}]
}

# Centers for count new clusters among the points. Each new center starts on
# the point farthest from every center so far, then moves to the mean of the
# points nearest it. The fixed centers keep their places.
proc cluster_centers {points count fixed} {
  set centers $fixed
  set nearest {}
  if {[llength $centers] == 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set best ""
    foreach point $points {
      set distance [squared_distance $point $middle]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set first $point
      }
    }
    lappend centers $first
    incr count -1
  }
  foreach point $points {
    set best ""
    foreach center $centers {
      set distance [squared_distance $point $center]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    lappend nearest $best
  }
  for {set index 0} {$index < $count} {incr index} {
    set far 0
    for {set at 1} {$at < [llength $points]} {incr at} {
      if {[lindex $nearest $at] > [lindex $nearest $far]} {
        set far $at
      }
    }
    set center [lindex $points $far]
    lappend centers $center
    set updated {}
    foreach point $points distance $nearest {
      lappend updated [expr {min($distance, [squared_distance $point $center])}]
    }
    set nearest $updated
  }

  set first_new [expr {[llength $centers] - $count}]
  if {[llength $fixed] == 0} {
    set first_new 0
  }
  for {set round 0} {$round < 8} {incr round} {
    set sums {}
    foreach center $centers {
      lappend sums {0.0 0.0 0}
    }
    foreach point $points {
      set best ""
      set owner 0
      set at 0
      foreach center $centers {
        set distance [squared_distance $point $center]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set owner $at
        }
        incr at
      }
      lassign [lindex $sums $owner] sum_x sum_y members
      lset sums $owner [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr members]]
    }
    for {set at $first_new} {$at < [llength $centers]} {incr at} {
      lassign [lindex $sums $at] sum_x sum_y members
      if {$members > 0} {
        lset centers $at [list [expr {round($sum_x / $members)}] [expr {round($sum_y / $members)}]]
      }
    }
  }
  return [lrange $centers $first_new end]
}

# one cluster's cells beside its center, in rows about 24 um wide, with
# their inputs tied low in groups of at most SPARE_TIE_FANOUT
proc build_spare_cluster {index center} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(3.78 * $dbu)}]
  set row_width [expr {24 * $dbu}]
  set label [format "spare_%02d" $index]

  set cells {}
  foreach item $::env(SPARE_CLUSTER) {
    lassign [split $item :] master_name count
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells $master_name
    }
  }
  set inputs {}
  set insts {}
  set serial 0
  foreach master_name $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${label}_[string range $master_name 7 end]_$serial]
    incr serial
    lappend insts $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  set tie_master [$db findMaster $::env(SPARE_TIE)]
  set tie_output ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }
  set fanout $::env(SPARE_TIE_FANOUT)
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
    set tie [odb::dbInst_create $block $tie_master ${label}_tie_$ties]
    set net [odb::dbNet_create $block ${label}_low_$ties]
    [$tie findITerm $tie_output] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend insts $tie
    incr ties
  }

  lassign $center center_x center_y
  set x 0
  set row 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x > 0 && $x + $width > $row_width} {
      set x 0
      incr row
    }
    $inst setLocation [expr {$center_x - $row_width / 2 + $x}] [expr {$center_y + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr x $width
  }
  return [llength $insts]
}

# Spare clusters among the placed cells east of west_limit (in database
# units): those of SPARE_NEAR among the registers that each pattern names,
# then the rest spread over all cells. Flops are scan flops on no chain, so
# this runs after stitching.
proc place_spare_clusters {{west_limit 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set serial 0
  foreach inst [standard_cells] {
    if {[$inst isFixed] || [string match spare_* [$inst getName]]} {
      continue
    }
    set center [inst_center $inst]
    if {[lindex $center 0] < $west_limit} {
      continue
    }
    if {[incr serial] % 4 == 0} {
      lappend points $center
    }
  }

  set centers {}
  set report {}
  foreach item $::env(SPARE_NEAR) {
    set at [string last : $item]
    set pattern [string range $item 0 [expr {$at - 1}]]
    set count [string range $item [expr {$at + 1}] end]
    set group {}
    foreach inst [flops] {
      if {[string match $pattern [$inst getName]]} {
        lappend group [inst_center $inst]
      }
    }
    if {[llength $group] < $count} {
      error "spares: [llength $group] registers match $pattern, $count clusters asked for"
    }
    set near [cluster_centers $group $count {}]
    foreach center $near {
      lappend report [list $pattern $center]
    }
    set centers [concat $centers $near]
  }
  set spread [expr {$::env(SPARE_CLUSTERS) - [llength $centers]}]
  if {$spread < 0} {
    error "spares: SPARE_NEAR asks for more than the $::env(SPARE_CLUSTERS) clusters"
  }
  foreach center [cluster_centers $points $spread $centers] {
    lappend report [list spread $center]
    lappend centers $center
  }

  set cells 0
  set file [open $::env(REPORTS_DIR)/spare_clusters.rpt w]
  puts $file "cluster  x_um       y_um       placed_by"
  set index 0
  foreach item $report {
    lassign $item reason center
    incr cells [build_spare_cluster $index $center]
    puts $file [format "%-8s %-10.2f %-10.2f %s" [format spare_%02d $index] \
      [expr {[lindex $center 0] / double($dbu)}] [expr {[lindex $center 1] / double($dbu)}] $reason]
    incr index
  }
  close $file
  global_connect
  puts "spares: [llength $centers] clusters, $cells cells"
}
