# Nets that cross each band of the top's column, counted from the pins that
# every net joins. A partition blocks every layer over its area, so a net with
# pins on both sides of a band's middle crosses it at least once east of the
# partitions, in the channel or the column, whatever the router does.

set database $::env(DATABASE)
if {![file readable $database]} {
  error "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc env_value {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# column
set partition_east 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_east [expr {max($partition_east, [[$inst getBBox] xMax])}]
    incr partitions
  }
}
if {$partitions == 0} {
  error "$database holds no partition"
}
set core [$block getCoreArea]
set band [expr {round($::env(BAND_HEIGHT) * $dbu)}]
set bands [expr {([$core yMax] - [$core yMin] + $band - 1) / $band}]

# pin span of every signal and clock net
set spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set low {}
  set high {}
  set east 0
  set joins_partition 0
  set joins_port 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
    set east [expr {max($east, [$box xMax])}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set joins_partition 1
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
    set east [expr {max($east, [$box xMax])}]
    set joins_port 1
  }
  if {$low eq "" || $high == $low || $east < $partition_east} {
    continue
  }
  lappend spans [list $low $high $joins_partition $joins_port $net]
}

# count by band
proc crossing {span middle} {
  return [expr {[lindex $span 0] < $middle && [lindex $span 1] > $middle}]
}
set table {}
set worst_count -1
for {set index 0} {$index < $bands} {incr index} {
  set band_low [expr {[$core yMin] + $index * $band}]
  set middle [expr {$band_low + $band / 2}]
  set count 0
  set with_partition 0
  set with_port 0
  foreach span $spans {
    if {![crossing $span $middle]} {
      continue
    }
    incr count
    if {[lindex $span 2]} {
      incr with_partition
    } elseif {[lindex $span 3]} {
      incr with_port
    }
  }
  lappend table [list $band_low $count $with_partition $with_port]
  if {$count > $worst_count} {
    set worst_count $count
    set worst_low $band_low
  }
}

puts [format "column east of x = %.2f um, bands of %s um from the core's south edge" \
  [expr {$partition_east / double($dbu)}] $::env(BAND_HEIGHT)]
puts [format "%-19s %6s %10s %6s %6s" "band (um)" nets partition port own]
foreach row $table {
  lassign $row band_low count with_partition with_port
  puts [format "%8.2f - %8.2f %6d %10d %6d %6d" [expr {$band_low / double($dbu)}] \
    [expr {($band_low + $band) / double($dbu)}] $count $with_partition $with_port \
    [expr {$count - $with_partition - $with_port}]]
}
puts [format "widest band: %.2f - %.2f um, %d nets" [expr {$worst_low / double($dbu)}] \
  [expr {($worst_low + $band) / double($dbu)}] $worst_count]

# units that the nets across one band join
# A register names its unit, a partition pin its partition and bus. Other
# cells take the unit of the registers, partition pins or ports that they
# reach first through the netlist, away from nets of more than 32 pins.
proc unit_name {name} {
  if {[regexp {^(u_[a-z0-9_]+)[.]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc bus_name {name} {
  return [regsub {\[[0-9]+\]$} $name {}]
}

proc traced_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
    && [llength [$net getITerms]] <= 32}]
}

proc unit_of_cell {inst} {
  global unit_cache
  set name [$inst getName]
  set unit [unit_name $name]
  if {$unit ne ""} {
    return $unit
  }
  if {[info exists unit_cache($name)]} {
    return $unit_cache($name)
  }
  set frontier [list $inst]
  set seen [dict create $name 1]
  set result glue
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set votes {}
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![traced_net $net]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          dict incr votes "pin [bus_name [$bterm getName]]"
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set other_name [$neighbour getName]
          if {[dict exists $seen $other_name]} {
            continue
          }
          dict set seen $other_name 1
          if {[[$neighbour getMaster] isBlock]} {
            dict incr votes $other_name
          } elseif {[unit_name $other_name] ne ""} {
            dict incr votes [unit_name $other_name]
          } else {
            lappend next $neighbour
          }
        }
      }
    }
    if {[dict size $votes] > 0} {
      set result [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      break
    }
    set frontier $next
  }
  set unit_cache($name) $result
  return $result
}

proc endpoint_unit {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return "[$inst getName]/[bus_name [[$iterm getMTerm] getName]]"
  }
  return [unit_of_cell $inst]
}

set detail [string trim [env_value BAND_DETAIL]]
if {$detail ne ""} {
  if {$detail eq "widest"} {
    set detail_low $worst_low
  } elseif {[string is double -strict $detail]} {
    set detail_low [expr {[$core yMin] + ((round($detail * $dbu) - [$core yMin]) / $band) * $band}]
  } else {
    error "BAND_DETAIL is neither a height in um nor widest: $detail"
  }
  set middle [expr {$detail_low + $band / 2}]
  set pairs {}
  set sides {}
  set count 0
  foreach span $spans {
    if {![crossing $span $middle]} {
      continue
    }
    incr count
    set net [lindex $span 4]
    if {[$net getSigType] eq "CLOCK"} {
      dict incr pairs [list "clock net" ""]
      continue
    }
    set south {}
    set north {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set unit [endpoint_unit $iterm]
      if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        lappend south $unit
      } else {
        lappend north $unit
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set unit "pin [bus_name [$bterm getName]]"
      if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        lappend south $unit
      } else {
        lappend north $unit
      }
    }
    set south [lsort -unique $south]
    set north [lsort -unique $north]
    dict incr pairs [list [join $south ", "] [join $north ", "]]
    foreach unit $south {
      dict set sides $unit south [expr {[dict exists $sides $unit south] ? [dict get $sides $unit south] + 1 : 1}]
    }
    foreach unit $north {
      dict set sides $unit north [expr {[dict exists $sides $unit north] ? [dict get $sides $unit north] + 1 : 1}]
    }
  }
  puts ""
  puts [format "band %.2f - %.2f um: %d nets, by the units that they join south and north of its middle" \
    [expr {$detail_low / double($dbu)}] [expr {($detail_low + $band) / double($dbu)}] $count]
  puts [format "%-44s %-44s %5s" south north nets]
  foreach {pair nets} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    lassign $pair south north
    puts [format "%-44s %-44s %5d" $south $north $nets]
  }
  puts ""
  puts [format "%-30s %6s %6s" unit south north]
  foreach unit [lsort [dict keys $sides]] {
    set south [expr {[dict exists $sides $unit south] ? [dict get $sides $unit south] : 0}]
    set north [expr {[dict exists $sides $unit north] ? [dict get $sides $unit north] : 0}]
    puts [format "%-30s %6d %6d" $unit $south $north]
  }
}
