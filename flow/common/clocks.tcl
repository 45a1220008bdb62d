proc pin_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    return ""
  }
  return [expr {double($value)}]
}

proc register_clock_pins {clock} {
  set result {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend result [get_full_name $pin]
    }
  }
  return $result
}

proc block_clock_pins {clock} {
  set result {}
  foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq "" || ![get_property $pin is_clock]} {
        continue
      }
      foreach pin_clock [get_property $pin clocks] {
        if {[get_property $pin_clock name] eq $clock} {
          lappend result $name
        }
      }
    }
  }
  return $result
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [pin_arrival $pin]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Buffers go in front of pins of one net until the measured pins (those pins
# by default) arrive within a step of the target. Only delay can be added, so a
# pin that is already late stays. Delay cells are left out because their
# delay tracks the tree's buffers poorly across corners and loads.
set delay_cells {sg13g2_buf_4 sg13g2_buf_2}
proc pad_pin_to {pins target {measured {}}} {
  if {$measured eq ""} {
    set measured $pins
  }
  set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set step 0} {$step < 40} {incr step} {
    estimate_parasitics -placement
    set arrival [mean_arrival $measured]
    set missing [expr {$target - $arrival}]
    if {$missing < 0.04} {
      break
    }
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach cell $::delay_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
        -buffer_name clock_pad -net_name clock_pad]
      detailed_placement
      estimate_parasitics -placement
      set gained [expr {[mean_arrival $measured] - $arrival}]
      if {$gained <= $missing + 0.04 || $cell eq [lindex $::delay_cells end]} {
        incr added
        break
      }
      remove_buffers [list $buffer]
    }
  }
  return $added
}

proc location_of_iterm {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# nets of a clock's tree, from its root net through the tree's buffers
proc tree_nets {root} {
  set result {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend result $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $result
}

proc net_driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# A pin that must lead the registers is taken off the tree before it is built
# and joined afterwards, through a buffer at the pin, to the tree net that
# brings it closest to its target without passing it, or else the earliest.
proc hang_early_pin {pin root target} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set location [location_of_iterm $iterm]
  set trials {}
  foreach net [tree_nets $root] {
    if {[llength [$net getITerms]] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set from [location_of_iterm $driver]
    } else {
      set from [location_of_iterm [lindex [$net getITerms] 0]]
    }
    set distance [expr {abs([lindex $from 0] - [lindex $location 0]) + abs([lindex $from 1] - [lindex $location 1])}]
    lappend trials [list [expr {[net_driver_arrival $net] + 0.0004 * $distance + 0.1}] $net]
  }
  set best ""
  set best_arrival 0.0
  set earliest ""
  set earliest_arrival 0.0
  set tried 0
  set trials [lsort -real -decreasing -index 0 $trials]
  foreach trial [concat [lrange $trials end-1 end] $trials] {
    if {[lindex $trial 0] > $target + 0.1 && $tried >= 2} {
      continue
    }
    $iterm connect [lindex $trial 1]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location \
      -buffer_name clock_early -net_name clock_early]
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    remove_buffers [list $buffer]
    $iterm disconnect
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best [lindex $trial 1]
      set best_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest [lindex $trial 1]
      set earliest_arrival $arrival
    }
    if {[incr tried] == 10} {
      break
    }
  }
  if {$best eq ""} {
    puts [format "clock: no tree net brings %s to %.3f, the earliest gives %.3f" $pin $target $earliest_arrival]
    set best $earliest
  }
  $iterm connect $best
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location \
    -buffer_name clock_early -net_name clock_early
  pad_pin_to $pin $target
  puts [format "clock: %s joined at %s, arrival %.3f for %.3f" $pin [$best getName] [pin_arrival $pin] $target]
}

proc net_source_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [location_of_iterm $driver]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A trunk of repeaters, a step apart on the straight way from the root net's
# driver to the pin, so that a far pin gets a sharp edge. Returns its cells.
proc build_trunk {pin root step} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  $iterm connect $root
  lassign [net_source_location $root] x0 y0
  lassign [location_of_iterm $iterm] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set cells {}
  set load [get_pins $pin]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set location [list [expr {$x1 + ($x0 - $x1) * $share}] [expr {$y1 + ($y0 - $y1) * $share}]]
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location $location \
      -buffer_name clock_trunk -net_name clock_trunk]
    lappend cells $cell
    set load [get_pins "[get_full_name $cell]/A"]
  }
  return $cells
}

# Mean arrival of the registers and the arrival of every block clock pin, for
# each clock. The spread counts the block pins too.
# Repairs keep the balanced trees as they stand.
proc hold_clock_trees {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf_|clkload|clock_trunk|clock_pad|clock_early|divider_clock)} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  return $count
}

proc report_clock_sinks {file} {
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set registers [register_clock_pins $name]
    set blocks [block_clock_pins $name]
    if {[llength $registers] + [llength $blocks] == 0} {
      continue
    }
    set arrivals {}
    foreach pin [concat $registers $blocks] {
      set value [pin_arrival $pin]
      if {$value ne ""} {
        lappend arrivals $value
      }
    }
    set arrivals [lsort -real $arrivals]
    puts $out [format "clock %s registers %d blocks %d mean_register %.3f earliest %.3f latest %.3f spread %.3f" \
      $name [llength $registers] [llength $blocks] [mean_arrival $registers] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    foreach pin $blocks {
      puts $out [format "  %s %.3f" $pin [pin_arrival $pin]]
    }
  }
  close $out
}
