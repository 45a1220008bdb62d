source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_db $::env(ECO_START_DB)
set_layer_values
set_layer_range
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# names of the synthesized netlist, as the database escapes them
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin drives no net"
  }
  return [$iterm getNet]
}

# cone leaves
set cone_nets {}
set new_cells {}
set changed_nets {}

proc eco_leaf_pin {label inst_name pin} {
  dict set ::cone_nets $label [output_net [find_inst $inst_name] $pin]
}

proc eco_leaf_net {label net_name driver_name pin} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: reused net $net_name is not in the database"
  }
  set driver [find_inst $driver_name]
  if {[output_net $driver $pin] ne $net} {
    error "eco: reused net $net_name is not driven by $driver_name/$pin"
  }
  dict set ::cone_nets $label $net
}

# A port whose only load is the buffer beside its pin is read behind that
# buffer, to keep the wire from the pin short.
proc eco_leaf_port {label port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [database_name $port]]
  }
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no connected port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match port_buffer* [[[lindex $loads 0] getInst] getName]]} {
    set net [output_net [[lindex $loads 0] getInst] X]
  }
  dict set ::cone_nets $label $net
}

proc eco_leaf_constant {label value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  eco_cell $::env(ECO_PREFIX)tie_$label $master [list $pin $label]
}

proc cone_net {label} {
  if {![dict exists $::cone_nets $label]} {
    set net [odb::dbNet_create $::block $label]
    if {$net eq "NULL"} {
      error "eco: net $label exists already"
    }
    dict set ::cone_nets $label $net
  }
  return [dict get $::cone_nets $label]
}

# new cells, unplaced until all exist
proc eco_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin label} $connections {
    set net [cone_net $label]
    [$inst findITerm $pin] connect $net
    dict set ::changed_nets [$net getName] 1
  }
  lappend ::new_cells $inst
}

# the register's input moves to the new cone
set old_inputs {}
proc eco_register {name pin label} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_inputs $old
    $iterm disconnect
    dict set ::changed_nets [$old getName] 1
  }
  $iterm connect [cone_net $label]
}

source $::env(ECO_CONE)
puts "edit: [llength $new_cells] cells added, [llength $old_inputs] register inputs moved"

# sweep of dead logic
# A net with no load loses its driver, unless that is a register, a macro, a
# clock cell or a tie that drives something. Each removal can leave the
# driver's inputs without loads in turn.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The queue holds names, since a net can be queued again after its removal.
set removed {}
set queue [lmap net $old_inputs {$net getName}]
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} {
    continue
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend diodes [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![removable [lindex $drivers 0]]} {
    continue
  }
  set driver [lindex $drivers 0]
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend queue [$input getName]
      dict set changed_nets [$input getName] 1
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "edit: [llength $removed] dead cells removed"

# fanout of the nets that the cone loads
# The cone reuses no net that is at the limit already, and its synthesis
# bounds no fanout. A net over the limit moves the loads above it behind one
# new buffer.
set max_fanout $::env(ECO_MAX_FANOUT)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set count [load_count $net]
  if {$count <= $max_fanout} {
    continue
  }
  # The cone's loads move first. Where they are too few, as on a register
  # output that had the limit already, loads of older cells follow them.
  set cone_loads {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set new [expr {[lsearch -exact $new_cells $inst] >= 0}]
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      if {$new} {
        lappend cone_loads $iterm
      } else {
        lappend other_loads $iterm
      }
    }
  }
  set movable [concat $cone_loads $other_loads]
  set cone_loads [lrange $movable 0 [expr {$count - $max_fanout}]]
  if {[llength $cone_loads] < $count - $max_fanout + 1} {
    error "eco: net $name has $count loads, over $max_fanout, and a buffer for the cone's loads can't bring it within"
  }
  incr buffers
  set buffer_net [odb::dbNet_create $block $::env(ECO_PREFIX)fanout_net_$buffers]
  foreach iterm $cone_loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  set buffer [odb::dbInst_create $block $buffer_master $::env(ECO_PREFIX)fanout_$buffers]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  dict set changed_nets [$buffer_net getName] 1
  lappend new_cells $buffer
}
puts "edit: $buffers fanout buffers"

global_connect

# starting places
# Each new cell starts at the mean of the pins that it connects to, and cells
# that only meet other new cells follow them in a few rounds.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set places {}
foreach round {1 2 3 4 5 6} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set core [$block getCoreArea]
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed pin"
  }
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max(int($x - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places among locked cells
# Fill cells are taken out for the placer and those that no new cell
# overlaps are put back with their own names, so that only the fill in the
# way is removed.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_boxes {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name location orient status
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [expr {$y0 + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus $status
  incr restored
}
global_connect
check_placement
puts "edit: [llength $displaced] fill cells removed under new cells, $restored kept"

# records for the later stages and the report
set file [open $::env(LEVEL_DIR)/edit.changes w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $file [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $removed {
  puts $file "removed $name"
}
foreach name $displaced {
  puts $file "removed $name"
}
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file "net $name"
  }
}
close $file

save_stage edit
set file [open $::env(REPORTS_DIR)/edit.summary w]
set line [format "edit      added %d removed %d fill_removed %d changed_nets %d" [llength $new_cells] \
  [llength $removed] [llength $displaced] [dict size $changed_nets]]
puts $file $line
close $file
puts $line
