proc pin_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq ""} {
    return ""
  }
  return [expr {double($value)}]
}

# all_registers -clock also returns the registers of the clocks generated
# from this one, so each pin is kept only if this clock reaches it.
proc register_clock_pins {clock} {
  set result {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$clock in [lmap pin_clock [get_property $pin clocks] {get_property $pin_clock name}]} {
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

proc load_pin_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# A pin taken off the tree before it was built is joined to it afterwards by
# a branch of repeaters whose first cell stands beside the driver of a tree
# net, so that the net gains one input and its other loads keep their time.
# The net is the one that brings the pin closest to its target without
# passing it, or else the earliest, and the rest of the way is padded at the
# head of the branch. Nets that already drive the fanout limit of 8 are left
# out, and so are nets whose other loads the branch would delay by over
# 10 ps while another net is free of that.
proc hang_pin {pin root target} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set location [location_of_iterm $iterm]
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] > 8 || $driver eq "NULL"} {
      continue
    }
    set from [location_of_iterm $driver]
    set distance [expr {abs([lindex $from 0] - [lindex $location 0]) + abs([lindex $from 1] - [lindex $location 1])}]
    set estimate [expr {[net_driver_arrival $net] + 0.0002 * $distance + 0.25}]
    lappend candidates [list [expr {abs($estimate - $target)}] $net $estimate]
  }
  set best ""
  set best_arrival 0.0
  set earliest ""
  set earliest_arrival 0.0
  set gentlest ""
  set gentlest_delay 0.0
  # The estimate misjudges long trunks, so the four nets that it takes for
  # the earliest are tried too. A pin that no later net reaches in time then
  # joins early and is padded to its target.
  set tried [lrange [lsort -real -index 0 $candidates] 0 15]
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 3] {
    if {[lsearch -exact -index 1 $tried [lindex $candidate 1]] < 0} {
      lappend tried $candidate
    }
  }
  foreach candidate $tried {
    set net [lindex $candidate 1]
    set siblings {}
    foreach name [load_pin_names $net] {
      dict set siblings $name [pin_arrival $name]
    }
    set cells [build_trunk $pin $net 600.0]
    detailed_placement
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
    set delayed 0.0
    dict for {name before} $siblings {
      set delayed [expr {max($delayed, [pin_arrival $name] - $before)}]
    }
    remove_buffers $cells
    $iterm disconnect
    if {$gentlest eq "" || $delayed < $gentlest_delay} {
      set gentlest $net
      set gentlest_delay $delayed
    }
    if {$delayed > 0.01} {
      continue
    }
    if {$arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
      set best $net
      set best_arrival $arrival
    }
    if {$earliest eq "" || $arrival < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $arrival
    }
  }
  if {$best eq "" && $earliest eq ""} {
    puts [format "clock: every tree net tried delays its other loads, %s least by %.3f" \
      [$gentlest getName] $gentlest_delay]
    set earliest $gentlest
  }
  if {$best eq ""} {
    puts [format "clock: no tree net brings %s to %.3f, the earliest gives %.3f" $pin $target $earliest_arrival]
    set best $earliest
  }
  set cells [build_trunk $pin $best 600.0]
  detailed_placement
  pad_pin_to "[get_full_name [lindex $cells end]]/A" $target $pin
  puts [format "clock: %s joined at %s by %d repeaters, arrival %.3f for %.3f" $pin [$best getName] \
    [llength $cells] [pin_arrival $pin] $target]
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

# A trunk of repeaters from the root net's driver to the pin, the first
# beside the driver and the last beside the pin, so that no stretch of it is
# longer than a step and a far pin gets a sharp edge. Returns its cells,
# from the pin back to the root.
proc build_trunk {pin root step} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  $iterm connect $root
  lassign [net_source_location $root] x0 y0
  lassign [location_of_iterm $iterm] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(2, int(ceil($length / $step)) + 1)}]
  set cells {}
  set load [get_pins $pin]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / ($count - 1)}]
    set location [list [expr {$x1 + ($x0 - $x1) * $share}] [expr {$y1 + ($y0 - $y1) * $share}]]
    set cell [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location $location \
      -buffer_name clock_trunk -net_name clock_trunk]
    lappend cells $cell
    set load [get_pins "[get_full_name $cell]/A"]
  }
  return $cells
}

# A strong buffer right behind a net's driver takes over all its loads.
proc insert_root {net name} {
  lassign [net_source_location $net] x y
  lassign [core_box] x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 5), $x1 - 10)}]
  set y [expr {min(max($y, $y0 + 5), $y1 - 5)}]
  set sta_net [get_nets [$net getName]]
  set cell [insert_buffer -buffer_cell sg13g2_buf_16 -net $sta_net -location [list $x $y] \
    -buffer_name $name -net_name $name]
  return $cell
}

# Matching delay in front of a group of loads: a strong buffer drives the
# loads and small buffers ahead of it, all at one place, add the delay. The
# wire between them stays short, so routing barely moves the delay.
proc pad_group {pins target measured} {
  estimate_parasitics -placement
  if {$target - [mean_arrival $measured] < 0.04} {
    return 0
  }
  set iterm [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
  set driver [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $pins] \
    -location [location_of_iterm $iterm] -buffer_name clock_pad -net_name clock_pad]
  detailed_placement
  return [expr {1 + [pad_pin_to "[get_full_name $driver]/A" $target $measured]}]
}

# Repairs keep the balanced trees as they stand.
proc hold_clock_trees {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clkbuf_|clkload|clock_trunk|clock_pad|clock_root|divided_root)} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  return $count
}

# Mean arrival of the registers and the arrival of every block clock pin, for
# each clock. The spread counts the block pins too.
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
