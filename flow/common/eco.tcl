proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Nets of every cell that is new, moved or resized lose their wires, so that
# the router joins them again. All other wires stay.
proc release_changed_nets {before} {
  set released {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $released [$net getName]]} {
        dict set released [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  return [dict size $released]
}

# Only new and resized cells move, and only their nets are routed again.
proc route_changes {before drc_report} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set released [release_changed_nets $before]
  global_route -end_incremental
  if {$released > 0} {
    detailed_route -output_drc $drc_report
  }
  return $released
}

# One round on the finished database: the change, then timing repair, with
# the routes of untouched nets kept.
proc eco_round {} {
  remove_fillers
  set before [instance_places]
  global_route -start_incremental
  if {[env_or ECO_SCRIPT ""] ne ""} {
    source $::env(ECO_SCRIPT)
  }
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  puts "eco: [release_changed_nets $before] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco.drc.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  return [count_lines $::env(REPORTS_DIR)/eco.drc.rpt "*violation type*"]
}
