set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc excluded_from_scan {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops are swapped by making the twin, moving every connection and taking
# the old name, because the twin has two pins more than the flop.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master_name]} {
      continue
    }
    if {[excluded_from_scan $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster [dict get $::scan_twins $master_name]]
    set new [odb::dbInst_create $block $twin scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$new findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped, $kept left out"
  return $swapped
}

# map of clock source pins and ports to clock names
proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] [get_property $clock name]
    }
  }
  return $sources
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# clock source, and returns the clock and whether the edge is inverted.
proc clock_of {iterm sources} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $sources [$bterm getName]]} {
        return [list [dict get $sources [$bterm getName]] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set key "[$inst getName]/[[$driver getMTerm] getName]"
    if {[dict exists $sources $key]} {
      return [list [dict get $sources $key] $inverted]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc parse_chains {} {
  set chains {}
  foreach item $::env(SCAN_CHAINS) {
    lassign [split $item :] clock range
    lassign [split $range -] first last
    if {$last eq ""} {
      set last $first
    }
    dict set chains $clock [list $first $last]
  }
  return $chains
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Splits the flops of one clock into strips by x, then runs each strip in a
# serpentine from south to north.
proc order_by_location {insts count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [location_of $a] 0] - [lindex [location_of $b] 0]}
  }}} $insts]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set band [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set keyed {}
    foreach inst $strip {
      lassign [location_of $inst] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -command {apply {{a b} {
      set d [expr {[lindex $a 0] - [lindex $b 0]}]
      if {$d != 0} { return $d }
      expr {[lindex $a 1] - [lindex $b 1]}
    }}} $keyed] {
      lappend ordered [lindex $item 2]
    }
    lappend result $ordered
  }
  return $result
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the block pin that drives a net through buffers and inverters, the number
# of those cells and whether they invert
proc block_source {net} {
  set cells 0
  set inverted 0
  while {$net ne "NULL" && $cells < 16} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $cells $inverted]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    incr cells
  }
  return {}
}

# Chains begin at scan_in, or behind the block that drives scan_out, and end
# at scan_out. Behind a block the port leaves the block's net, after any
# buffers or inverters that synthesis put there. That net is renamed, because
# a net that keeps the port's name joins the port again in a netlist written
# from the DEF, and the block then fights the chain's last flop. A driver left
# without loads is removed.
proc chain_head {index} {
  set block [ord::get_db_block]
  set port "scan_out\[$index\]"
  set out [$block findBTerm $port]
  set net [$out getNet]
  if {$net eq "NULL"} {
    return [net_of_port "scan_in\[$index\]"]
  }
  $out disconnect
  set source [block_source $net]
  if {$source ne ""} {
    lassign $source pin cells inverted
    if {[lindex [split $pin /] end] ne $port} {
      error "scan: $port is driven from $pin"
    }
    if {[$block findBTerm [$net getName]] ne "NULL" && ![$net rename "scan_partition_out_$index"]} {
      error "scan: cannot rename [$net getName]"
    }
    puts "scan: chain $index goes on behind $pin through $cells cells[expr {$inverted ? ", inverted" : ""}]"
    return $net
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  return [net_of_port "scan_in\[$index\]"]
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set sources [clock_sources]
  set chains [parse_chains]
  set domains {}
  set unclocked {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCE] eq "NULL" || ![string match sg13g2_sdf* $master]} {
      continue
    }
    set clock [clock_of [$inst findITerm CLK] $sources]
    if {$clock eq "" || ![dict exists $chains [lindex $clock 0]]} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend domains [lindex $clock 0] [list [lindex $clock 1] $inst]
  }
  if {[llength $unclocked] > 0} {
    error "scan: [llength $unclocked] scan flops on no chain's clock, such as [lrange $unclocked 0 4]"
  }

  set enable [net_of_port scan_en]
  dict for {clock range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set falling {}
    set rising {}
    if {[dict exists $domains $clock]} {
      foreach item [dict get $domains $clock] {
        if {[lindex $item 0]} {
          lappend falling [lindex $item 1]
        } else {
          lappend rising [lindex $item 1]
        }
      }
    }
    # flops on the falling edge go first, so that no lockup latch is needed
    set falling_order [order_by_location $falling $count]
    set rising_order [order_by_location $rising $count]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set members [concat [lindex $falling_order $chain] [lindex $rising_order $chain]]
      set previous [chain_head $index]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [net_of_output $inst Q]
      }
      [$block findBTerm "scan_out\[$index\]"] connect $previous
      puts "scan: chain $index ($clock) [llength $members] flops"
      if {[llength $members] > $::env(SCAN_MAX_LENGTH)} {
        error "scan: chain $index holds [llength $members] flops, over $::env(SCAN_MAX_LENGTH)"
      }
    }
  }
}

# the chain's next stops behind a net, through buffers and inverters
proc scan_successors {net index} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list flop [$inst findITerm Q]]
      } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$index\]"} {
        lappend found [list block [$inst findITerm "scan_out\[$index\]"]]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_inv_* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    set queue [lsearch -all -inline -exact -not $queue NULL]
  }
  return $found
}

# Every chain must run as one path from scan_in to scan_out, and every scan
# flop but the spare ones must be on a chain. No net may carry the name of a
# port that is not on it.
proc check_scan_chains {} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst findITerm SCE] ne "NULL"
        && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }

  set faults {}
  set total 0
  dict for {clock range} [parse_chains] {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set flops 0
      set blocks 0
      while {$net ne "NULL"} {
        set next [scan_successors $net $index]
        if {[llength $next] != 1} {
          lappend faults "chain $index forks or stops after $flops flops ([llength $next] ways on)"
          break
        }
        lassign [lindex $next 0] kind iterm
        if {$kind eq "port"} {
          break
        }
        if {$kind eq "flop"} {
          incr flops
        } else {
          incr blocks
        }
        if {$flops > $scan_flops} {
          lappend faults "chain $index does not end"
          break
        }
        set net [$iterm getNet]
      }
      if {$net eq "NULL"} {
        lappend faults "chain $index stops on an unconnected pin after $flops flops"
      }
      puts "scan: chain $index checked, $blocks blocks and $flops flops"
      incr total $flops
    }
  }
  if {$total != $scan_flops} {
    lappend faults "chains hold $total of $scan_flops scan flops"
  }

  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      lappend faults "net [$net getName] is not on its port"
    }
  }
  if {[llength $faults] > 0} {
    error "scan: [llength $faults] faults: [join [lrange $faults 0 5] {; }]"
  }
  puts "scan: chains checked, $total flops"
}
