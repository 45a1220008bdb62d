# chains.tcl NETLIST MODULE CHAINS [BLOCK=CHAIN_FILE ...]
lassign $argv netlist module chain_count
set blocks {}
foreach argument [lrange $argv 3 end] {
  lassign [split $argument =] block file
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line index length inverted
    dict set blocks $block $index [list $length $inverted]
  }
  close $in
}

# cells of the kit that a chain passes
set flop_pattern sg13g2_sdf*
set flop_input SCD
set flop_output Q
set follow {
  sg13g2_buf_* {A X 0}
  sg13g2_dlygate* {A X 0}
  sg13g2_inv_* {A Y 1}
}

proc fail {text} {
  puts stderr "chains.tcl: $text"
  exit 1
}

set in [open $netlist]
set text [read $in]
close $in
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set start [string first "module $module " $text]
if {$start < 0} {
  set start [string first "module $module(" $text]
}
if {$start < 0} {
  fail "no module $module in $netlist"
}
set text [string range $text $start [string first endmodule $text $start]]

# Statements end at semicolons. Escaped names lose their backslash and join
# a following bit select, as plain names do.
set widths {}
array set master_of {}
array set pins_of {}
array set loads {}
array set aliases {}

proc tokens {statement} {
  set raw [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $statement]
  set result {}
  set count [llength $raw]
  for {set position 0} {$position < $count} {incr position} {
    set token [lindex $raw $position]
    if {[string index $token 0] eq "\\"} {
      set token [string range $token 1 end]
    }
    if {[regexp {^[A-Za-z_\\]} [lindex $raw $position]] && [lindex $raw $position+1] eq "\[" \
        && [lindex $raw $position+3] eq "\]" && [string is integer [lindex $raw $position+2]]} {
      set token "$token\[[lindex $raw $position+2]\]"
      incr position 3
    }
    lappend result $token
  }
  return $result
}

# the bits of an expression, most significant first
proc bits {expression} {
  set result {}
  foreach token $expression {
    if {$token in {"{" "}" ","}} {
      continue
    }
    if {[regexp {^[0-9]+'} $token]} {
      lappend result constant
    } elseif {[dict exists $::widths $token]} {
      lassign [dict get $::widths $token] high low
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend result "$token\[$bit\]"
      }
    } else {
      lappend result $token
    }
  }
  return $result
}

foreach statement [lrange [split $text ";"] 1 end] {
  set words [tokens $statement]
  set first [lindex $words 0]
  if {$first eq "" || $first eq "endmodule"} {
    continue
  }
  if {$first in {input output inout wire}} {
    if {[lindex $words 1] eq "\["} {
      set high [lindex $words 2]
      set low [lindex $words 4]
      foreach name [lrange $words 6 end] {
        if {$name ne ","} {
          dict set widths $name [list $high $low]
        }
      }
    }
    continue
  }
  if {$first eq "assign"} {
    set equal [lsearch -exact $words =]
    set targets [bits [lrange $words 1 $equal-1]]
    set sources [bits [lrange $words $equal+1 end]]
    foreach target $targets source $sources {
      lappend aliases($source) $target
    }
    continue
  }
  set inst [lindex $words 1]
  set master_of($inst) $first
  set position 3
  set count [llength $words]
  while {$position < $count} {
    if {[lindex $words $position] ne "."} {
      incr position
      continue
    }
    set pin [lindex $words $position+1]
    set depth 0
    set expression {}
    for {set next [expr {$position + 2}]} {$next < $count} {incr next} {
      set token [lindex $words $next]
      if {$token eq "("} {
        incr depth
        if {$depth == 1} {
          continue
        }
      } elseif {$token eq ")"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
      lappend expression $token
    }
    set nets [bits $expression]
    set pins_of($inst,$pin) $nets
    set width [llength $nets]
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend loads([lindex $nets [expr {$width - 1 - $bit}]]) [list $inst $pin $bit]
    }
    set position $next
  }
}

proc follow_rule {master} {
  foreach {pattern rule} $::follow {
    if {[string match $pattern $master]} {
      return $rule
    }
  }
  return ""
}

proc output_net {inst pin bit} {
  set nets $::pins_of($inst,$pin)
  return [lindex $nets [expr {[llength $nets] - 1 - $bit}]]
}

# what a net feeds on its scan path, through buffers and inverters
proc successors {net index} {
  set found {}
  set stack [list [list $net 0]]
  set seen {}
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net inverted
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$net eq "scan_out\[$index\]"} {
      lappend found [list end $inverted]
    }
    if {[info exists ::aliases($net)]} {
      foreach target $::aliases($net) {
        lappend stack [list $target $inverted]
      }
    }
    if {![info exists ::loads($net)]} {
      continue
    }
    foreach load $::loads($net) {
      lassign $load inst pin bit
      set master $::master_of($inst)
      set rule [follow_rule $master]
      if {[string match $::flop_pattern $master] && $pin eq $::flop_input} {
        lappend found [list flop $inverted $inst]
      } elseif {$rule ne "" && $pin eq [lindex $rule 0]} {
        lappend stack [list [output_net $inst [lindex $rule 1] 0] [expr {$inverted ^ [lindex $rule 2]}]]
      } elseif {[dict exists $::blocks $master] && $pin eq "scan_in"} {
        lappend found [list block $inverted $inst $bit]
      }
    }
  }
  return $found
}

# A chain that cannot be traced is printed with the length -1, so that the
# simulation still runs the others.
set broken 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net "scan_in\[$index\]"
  set length 0
  set inverted 0
  set problem ""
  while {$problem eq ""} {
    set next [successors $net $index]
    if {[llength $next] != 1} {
      set problem "[llength $next] ways on from $net after $length flops: [lrange $next 0 3]"
      break
    }
    lassign [lindex $next 0] kind hop_inverted inst bit
    set inverted [expr {$inverted ^ $hop_inverted}]
    if {$kind eq "end"} {
      break
    } elseif {$kind eq "flop"} {
      incr length
      set net [output_net $inst $flop_output 0]
    } else {
      lassign [dict get $blocks $master_of($inst) $bit] block_length block_inverted
      if {$block_length < 0} {
        set problem "runs through the broken chain $bit of $inst"
      }
      incr length $block_length
      set inverted [expr {$inverted ^ $block_inverted}]
      set net [output_net $inst scan_out $bit]
    }
    if {$length > 1000000} {
      set problem "does not end"
    }
  }
  if {$problem ne ""} {
    puts stderr "chains.tcl: chain $index $problem"
    puts "$index -1 0"
    incr broken
  } else {
    puts "$index $length $inverted"
  }
}
exit [expr {$broken > 0}]
