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

# A pin of the design or of a spare cell moves to another net, which is
# made when it does not exist. Both nets are routed again. A spare cell that
# a fix uses loses its dont_touch and becomes a cell of the design.
set ::eco_changed_nets {}
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[string match spare_* $inst_name]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::eco_changed_nets [$old getName] 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  dict set ::eco_changed_nets $net_name 1
}

proc release_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# One round on the finished database: the change, then timing repair, with
# the routes of untouched nets kept. With ECO_METAL_ONLY set, the change
# may only connect pins (eco_connect on spare cells), no cell is added,
# moved or resized and no repair runs, so that the base layers stay.
proc eco_round {} {
  set metal_only [env_or ECO_METAL_ONLY 0]
  if {!$metal_only} {
    remove_fillers
  }
  set before [instance_places]
  global_route -start_incremental
  if {[env_or ECO_SCRIPT ""] ne ""} {
    source $::env(ECO_SCRIPT)
  }
  if {$metal_only} {
    set moved 0
    set after [instance_places]
    dict for {name place} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        incr moved
      }
    }
    incr moved [expr {[dict size $before] - [dict size [dict filter $after script {name place} {dict exists $before $name}]]}]
    if {$moved > 0} {
      error "eco: a metal-only change added, moved, resized or removed $moved cells"
    }
  } else {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    detailed_placement
  }
  release_nets [dict keys $::eco_changed_nets]
  puts "eco: [release_changed_nets $before] nets of changed cells and [dict size $::eco_changed_nets] reconnected nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco.drc.rpt
  if {!$metal_only} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  }
  global_connect
  check_placement
  return [count_lines $::env(REPORTS_DIR)/eco.drc.rpt "*violation type*"]
}
