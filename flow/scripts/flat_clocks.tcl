source $::env(FLOW_DIR)/scripts/flat_design.tcl
set corner $::env(CORNERS)
set report_file [env_or CLOCK_REPORT $::env(REPORTS_DIR)/flat_clocks_$corner.rpt]
set top_spef [env_or TOP_SPEF $::env(LEVEL_DIR)/finish.spef]
set partition_spef [env_or PARTITION_SPEF $::env(PARTITION_DIR)/finish.spef]
set_thread_count $::env(NUM_CORES)
read_flat_design $corner $top_spef $partition_spef $::env(SDC_FILE)

# the specification's limits, in ns
set insertion_limit [env_or CLOCK_INSERTION_LIMIT 5.1]
set skew_limit [env_or CLOCK_SKEW_LIMIT 0.7]

set out [open $report_file.part w]
set failures 0
puts $out "Clock report of $design, flat through both levels, $corner corner"
puts $out "Constraints: $::env(SDC_FILE)"
puts $out "Parasitics: $top_spef for the top, $partition_spef for each of [llength $partitions] partitions."
puts $out "Arrivals are late arrivals of the rising edge, from the clock pin of the top, with the late derate, in ns."
puts $out "Limits: insertion delay $insertion_limit ns, skew $skew_limit ns."
puts $out ""
proc fail {text} {
  puts $::out "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    return ""
  }
  return [expr {double($value)}]
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_property $clock name}
}

# the part of the design that holds a sink: the top or one partition
proc part_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

proc result {value limit} {
  expr {$value <= $limit ? "pass" : "FAIL"}
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

# The divider flip-flops are clocked at the clk_core root on purpose. Each
# starts its divided clock through the test mux, so it is the root of that
# tree rather than one of its sinks, and it is kept out of every skew.
set dividers {}
foreach pattern $::env(DIVIDER_FLOPS) {
  foreach cell [get_cells -quiet $pattern] {
    lappend dividers [get_full_name $cell]
  }
}

# sinks by class and clock, each as {pin arrival}
set memories [lmap cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {get_full_name $cell}]
set sinks {}
set divider_pins {}
set unclocked 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set instance [get_full_name [get_property $pin instance]]
  if {$instance in $memories} {
    continue
  }
  set clocks [clock_names $pin]
  set arrival [late_arrival $pin]
  # Spare flip-flops wait with their clock tied low until a fix uses them.
  if {[llength $clocks] == 0 && [string match spare_* [lindex [split $instance /] end]]} {
    incr spare_flops
    continue
  }
  if {[llength $clocks] != 1 || $arrival eq ""} {
    incr unclocked
    puts $out "register clock pin $name: clocks {$clocks}, arrival {$arrival}"
    continue
  }
  if {$instance in $dividers} {
    lappend divider_pins [list $name $arrival]
    continue
  }
  dict lappend sinks [list registers [lindex $clocks 0]] [list $name $arrival]
}
puts $out "Spare flip-flops with their clock tied, left out: $spare_flops"
if {$unclocked > 0} {
  fail "$unclocked register clock pins without exactly one clock and an arrival"
}

foreach instance $memories {
  foreach port {A_CLK B_CLK} {
    set pin [get_pins $instance/$port]
    set clocks [clock_names $pin]
    set arrival [late_arrival $pin]
    if {[llength $clocks] != 1 || $arrival eq ""} {
      fail "memory clock pin $instance/$port: clocks {$clocks}, arrival {$arrival}"
      continue
    }
    dict lappend sinks [list "memory clock pins" [lindex $clocks 0]] [list $instance/$port $arrival]
  }
}

foreach name $partitions {
  foreach clock {clk_core clk_half clk_quarter} {
    set pin [get_pins $name/$clock]
    set arrival [late_arrival $pin]
    if {[clock_names $pin] ne $clock || $arrival eq ""} {
      fail "partition clock pin $name/$clock: clocks {[clock_names $pin]}, arrival {$arrival}"
      continue
    }
    dict lappend sinks [list "partition clock pins" $clock] [list $name/$clock $arrival]
  }
}


# insertion delay from each clock pin
set classes {
  registers clk_core clk_core registers clk_half clk_core registers clk_quarter clk_core registers pclk pclk
  "memory clock pins" clk_core clk_core "memory clock pins" clk_half clk_core "memory clock pins" clk_quarter clk_core
  "partition clock pins" clk_core clk_core "partition clock pins" clk_half clk_core
  "partition clock pins" clk_quarter clk_core
}
puts $out "Insertion delay"
puts $out [format "%-9s %-21s %-12s %6s %8s %8s %8s %7s  %s" source class clock sinks earliest mean latest limit result]
set domain_arrivals {}
set memory_pins 0
foreach {class clock source} $classes {
  set key [list $class $clock]
  if {![dict exists $sinks $key]} {
    fail "no $class on $clock"
    continue
  }
  set arrivals [lmap sink [dict get $sinks $key] {lindex $sink 1}]
  lassign [stats $arrivals] count earliest mean latest
  set verdict [result $latest $insertion_limit]
  puts $out [format "%-9s %-21s %-12s %6d %8.3f %8.3f %8.3f %7.3f  %s" $source $class $clock $count \
    $earliest $mean $latest $insertion_limit $verdict]
  if {$verdict ne "pass"} {
    fail "insertion delay to $class on $clock: [format %.3f $latest] ns against $insertion_limit ns"
  }
  if {$class ne "partition clock pins"} {
    dict lappend domain_arrivals $clock {*}$arrivals
  }
  if {$class eq "memory clock pins"} {
    incr memory_pins $count
  }
}
set expected [expr {2 * [llength $memories]}]
puts $out "memory clock pins: $memory_pins of $expected, two on each of [llength $memories] memories"
if {$memory_pins != $expected || $expected == 0} {
  fail "memory clock pins: $memory_pins found, $expected expected"
}

# registers of each clock by part
puts $out ""
puts $out "Registers by part"
puts $out [format "%-12s %-10s %6s %8s %8s %8s" clock part sinks earliest mean latest]
foreach clock {clk_core clk_half clk_quarter pclk} {
  if {![dict exists $sinks [list registers $clock]]} {
    continue
  }
  set by_part {}
  foreach sink [dict get $sinks [list registers $clock]] {
    dict lappend by_part [part_of [lindex $sink 0]] [lindex $sink 1]
  }
  foreach part [lsort [dict keys $by_part]] {
    lassign [stats [dict get $by_part $part]] count earliest mean latest
    puts $out [format "%-12s %-10s %6d %8.3f %8.3f %8.3f" $clock $part $count $earliest $mean $latest]
  }
}

# skew within each domain, memory clock pins included
puts $out ""
puts $out "Skew within each domain, registers and memory clock pins"
puts $out [format "%-12s %6s %8s %8s %8s %7s  %s" clock sinks earliest latest skew limit result]
foreach clock {clk_core clk_half clk_quarter pclk} {
  if {![dict exists $domain_arrivals $clock]} {
    fail "no sinks on $clock"
    continue
  }
  lassign [stats [dict get $domain_arrivals $clock]] count earliest mean latest
  set skew [expr {$latest - $earliest}]
  set verdict [result $skew $skew_limit]
  puts $out [format "%-12s %6d %8.3f %8.3f %8.3f %7.3f  %s" $clock $count $earliest $latest $skew $skew_limit $verdict]
  if {$verdict ne "pass"} {
    fail "skew within $clock: [format %.3f $skew] ns against $skew_limit ns"
  }
}

# The register pairs of each ratio crossing are those that a timed path
# joins. Every path to each endpoint is listed, so a cut list fails.
proc module_of {instance} {
  regsub {^u_remote[0-9]+/} $instance {u_remote*/} name
  set parts [split $name /]
  set module [lindex [split [lindex $parts end] .] 0]
  join [lreplace $parts end end $module] /
}

proc launch_pin {instance clock} {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {$clock in [clock_names $pin]} {
      return $pin
    }
  }
  return ""
}

set crossings {
  clk_half clk_core 1 clk_core clk_half 1 clk_quarter clk_core 1 clk_core clk_quarter 1
  clk_half clk_quarter 0 clk_quarter clk_half 0
}
puts $out ""
puts $out "Skew on ratio paths, capture arrival minus launch arrival, over the register pairs that the enabled timing arcs join"
puts $out [format "%-12s %-12s %6s %8s %8s %7s  %s" launch capture pairs least greatest limit result]
set group_lines {}
set divider_pairs {}
set gate_pairs {}
# Register pairs are found from the sinks back, through the arcs that the
# constraints leave enabled: each register, memory port and clock gate of a
# capture clock takes the registers in the fan-in of its inputs. Listing the
# paths themselves, as release 1.3.2 did, ran out of memory (over 40 GB) on
# the multipliers' cones of release 1.3.3.
set capture_sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_full_name $instance] in $memories} {
    continue
  }
  set inputs {}
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {[get_full_name $input] ne [get_full_name $pin]} {
      lappend inputs $input
    }
  }
  foreach clock [clock_names $pin] {
    dict lappend capture_sinks $clock [list $pin $inputs]
  }
}
foreach instance $memories {
  foreach side {A B} {
    set pin [get_pins $instance/${side}_CLK]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
      set name [lindex [split [get_full_name $input] /] end]
      if {[string match ${side}_* $name] && $name ne "${side}_CLK"} {
        lappend inputs $input
      }
    }
    foreach clock [clock_names $pin] {
      dict lappend capture_sinks $clock [list $pin $inputs]
    }
  }
}
set crossing_pairs {}
dict for {capture entries} $capture_sinks {
  foreach entry $entries {
    lassign $entry capture_pin inputs
    if {[llength $inputs] == 0} {
      continue
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
      if {[get_property $start is_port]} {
        continue
      }
      foreach launch [clock_names $start] {
        if {$launch eq $capture} {
          continue
        }
        set start_instance [get_property $start instance]
        set pair [list [get_full_name $start_instance] [get_full_name [get_property $capture_pin instance]]]
        dict set crossing_pairs [list $launch $capture] $pair [list $start_instance $capture_pin]
      }
    }
  }
}

foreach {launch capture required} $crossings {
  set pairs {}
  if {[dict exists $crossing_pairs [list $launch $capture]]} {
    set pairs [dict get $crossing_pairs [list $launch $capture]]
  }
  set skews {}
  set groups {}
  set worst {}
  dict for {pair objects} $pairs {
    lassign $pair start_name end_name
    lassign $objects start_instance capture_pin
    if {$start_name in $dividers || $end_name in $dividers} {
      dict incr divider_pairs "$launch to $capture"
      continue
    }
    set pin [launch_pin $start_instance $launch]
    if {$pin eq ""} {
      fail "no $launch clock pin on $start_name"
      continue
    }
    set skew [expr {[late_arrival $capture_pin] - [late_arrival $pin]}]
    if {[get_property $start_instance is_clock_gate] || [get_property [get_property $capture_pin instance] is_clock_gate]} {
      dict lappend gate_pairs "$launch to $capture" [list $skew [get_full_name $pin] [get_full_name $capture_pin]]
      continue
    }
    lappend skews $skew
    dict lappend groups "[module_of $start_name] to [module_of $end_name]" $skew
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew [get_full_name $pin] [get_full_name $capture_pin]]
    }
  }
  if {[llength $skews] == 0} {
    if {$required} {
      fail "no ratio paths from $launch to $capture"
    } else {
      puts $out [format "%-12s %-12s %6d" $launch $capture 0]
    }
    continue
  }
  set sorted [lsort -real $skews]
  set least [lindex $sorted 0]
  set greatest [lindex $sorted end]
  set largest [expr {max(abs($least), abs($greatest))}]
  set verdict [result $largest $skew_limit]
  puts $out [format "%-12s %-12s %6d %8.3f %8.3f %7.3f  %s" $launch $capture [llength $skews] $least $greatest \
    $skew_limit $verdict]
  if {$verdict ne "pass"} {
    fail "skew from $launch to $capture: [format %.3f $largest] ns against $skew_limit ns"
  }
  lappend group_lines "$launch to $capture, largest [format %.3f [lindex $worst 0]] ns from [lindex $worst 1] to [lindex $worst 2]"
  dict for {group values} $groups {
    set sorted [lsort -real $values]
    lappend group_lines [format "  %-56s %6d pairs %8.3f to %.3f" $group [llength $values] [lindex $sorted 0] \
      [lindex $sorted end]]
  }
}
puts $out ""
puts $out "Ratio crossings by module"
foreach line $group_lines {
  puts $out $line
}

# dividers apart
puts $out ""
puts $out "Divider flip-flops, listed apart"
puts $out "Each is clocked at the clk_core root and starts its divided clock through the test mux, so it is the root of"
puts $out "that tree and not one of its sinks. They are left out of every skew above."
foreach sink $divider_pins {
  puts $out [format "  %-40s %8.3f" {*}$sink]
}
dict for {crossing count} $divider_pairs {
  puts $out "  $count register pairs from $crossing with a divider flip-flop, left out"
}
if {[llength $divider_pins] != [llength $dividers] || [llength $dividers] == 0} {
  fail "divider flip-flops: [llength $divider_pins] clock pins for [llength $dividers] cells matching $::env(DIVIDER_FLOPS)"
}

# clock gates apart
puts $out ""
puts $out "Clock gates on ratio paths, listed apart"
puts $out "A clock gate's enable is checked against the gate's own clock pin, which stands above its registers in"
puts $out "the tree, so the gate is not a sink and its pairs are left out of the skew above. Its path is timed as usual."
dict for {crossing entries} $gate_pairs {
  set worst [lindex $entries 0]
  foreach entry $entries {
    if {abs([lindex $entry 0]) > abs([lindex $worst 0])} {
      set worst $entry
    }
  }
  set sorted [lsort -real [lmap entry $entries {lindex $entry 0}]]
  puts $out [format "  %s: %d pairs, %.3f to %.3f, largest %.3f from %s to %s" $crossing [llength $entries] \
    [lindex $sorted 0] [lindex $sorted end] {*}$worst]
}

# every sink
puts $out ""
puts $out "Memory and partition clock pins"
foreach class {"memory clock pins" "partition clock pins"} {
  foreach clock {clk_core clk_half clk_quarter} {
    if {[dict exists $sinks [list $class $clock]]} {
      foreach sink [dict get $sinks [list $class $clock]] {
        puts $out [format "  %-12s %-44s %8.3f" $clock {*}$sink]
      }
    }
  }
}

# flat slack, with both levels' parasitics
puts $out ""
puts $out "Flat slack: setup wns [worst_slack_text max] ns, tns [total_slack_text] ns, hold wns [worst_slack_text min] ns"
set verdict [expr {$failures == 0 ? "pass" : "FAIL, $failures figures over their limits or missing"}]
puts $out "clock report $corner: $verdict"
close $out
file rename -force $report_file.part $report_file
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/flat_hold_$corner.rpt
puts "clock report $corner: $verdict"
exit [expr {$failures > 0}]
