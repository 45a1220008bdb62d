source $::env(FLOW_DIR)/common/stage.tcl
set design huambo_ulc
set partition ulc_remote
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corner $::env(CORNERS)
set_thread_count $::env(NUM_CORES)
read_kit_lefs

# both netlists, with the partition as a module and its memories by Liberty
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(PARTITION_DIR)/finish.v
read_verilog $::env(LEVEL_DIR)/finish.v
link_design -hier $design
read_spef $::env(LEVEL_DIR)/finish.spef
# the link keeps each copy of the partition as a module of its own name
set partitions {}
foreach cell [get_cells *] {
  if {[string match ${partition}* [get_property $cell ref_name]] && [get_property $cell is_hierarchical]} {
    lappend partitions $cell
  }
}
foreach cell $partitions {
  read_spef -path [get_full_name $cell] $::env(PARTITION_DIR)/finish.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every sink: register clock pins and the memories' clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_property $clock name] $pin
  }
}
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set memory_pins {}
foreach cell $memories {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match *_CLK [get_name $pin]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend memory_pins [get_property $clock name] $pin
    }
  }
}

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    return ""
  }
  return [expr {double($value)}]
}

# The divider flops are clocked ahead of the tree on purpose and start the
# divided clocks, so they are listed apart and kept out of the skew.
set dividers {}
foreach pattern $::env(DIVIDER_FLOPS) {
  foreach cell [get_cells -quiet $pattern] {
    lappend dividers [get_full_name $cell]
  }
}

set out [open $::env(REPORTS_DIR)/flat_clocks_$corner.rpt w]
puts $out "corner $corner, late arrival from each clock pin with the late derate, in ns"
puts $out [format "%-12s %9s %7s %8s %8s %8s %8s" clock registers memories earliest mean latest spread]
set datapath_arrivals {}
set failures 0
set memory_total 0
foreach clock {clk_core clk_half clk_quarter pclk} {
  set arrivals {}
  set register_count 0
  set memory_count 0
  set divider_lines {}
  foreach pin [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}] {
    set value [late_arrival $pin]
    if {$value eq ""} {
      incr failures
      puts $out "no arrival at [get_full_name $pin]"
      continue
    }
    if {[get_full_name [get_property $pin instance]] in $dividers} {
      lappend divider_lines [format "  divider %s %.3f" [get_full_name $pin] $value]
      continue
    }
    lappend arrivals $value
    incr register_count
  }
  set memory_lines {}
  foreach pin [expr {[dict exists $memory_pins $clock] ? [dict get $memory_pins $clock] : {}}] {
    set value [late_arrival $pin]
    if {$value eq ""} {
      incr failures
      puts $out "no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $value
    lappend memory_lines [format "  memory %s %.3f" [get_full_name $pin] $value]
    incr memory_count
    incr memory_total
  }
  if {[llength $arrivals] == 0} {
    incr failures
    puts $out "$clock: no sinks"
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%-12s %9d %7d %8.3f %8.3f %8.3f %8.3f" $clock $register_count $memory_count \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {$clock ne "pclk"} {
    set datapath_arrivals [concat $datapath_arrivals $arrivals]
  }
  set own {}
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set inside 0
    foreach cell $partitions {
      if {[string match [get_full_name $cell]/* $name]} {
        set inside 1
      }
    }
    if {!$inside && [get_full_name [get_property $pin instance]] ni $dividers} {
      lappend own [late_arrival $pin]
    }
  }
  if {[llength $own] > 0} {
    set own [lsort -real $own]
    puts $out [format "  top: %d sinks from %.3f to %.3f, mean %.3f" [llength $own] [lindex $own 0] \
      [lindex $own end] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
  }
  foreach cell $partitions {
    set name [get_full_name $cell]
    set inside {}
    foreach pin [dict get $sinks $clock] {
      if {[string match $name/* [get_full_name $pin]]} {
        lappend inside [late_arrival $pin]
      }
    }
    if {[llength $inside] > 0} {
      set inside [lsort -real $inside]
      puts $out [format "  %s: pin %.3f, %d sinks from %.3f to %.3f, mean %.3f" $name \
        [late_arrival [get_pins $name/$clock]] [llength $inside] [lindex $inside 0] [lindex $inside end] \
        [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]]
    }
  }
  foreach line [concat $divider_lines $memory_lines] {
    puts $out $line
  }
}

# Every ratio path runs between two sinks of the three datapath clocks, so
# their common spread bounds the skew of all of them.
set sorted [lsort -real $datapath_arrivals]
puts $out [format "datapath clocks together: earliest %.3f latest %.3f spread %.3f" \
  [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
puts $out "memory clock pins: $memory_total of [llength $memories] memories"

# flat slack, with both levels' parasitics
puts $out "setup wns [worst_slack_text max] tns [total_slack_text], hold wns [worst_slack_text min]"
close $out
report_checks -path_delay max -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(REPORTS_DIR)/flat_hold_$corner.rpt
puts [format "flat clocks %s: %d clocks or sinks without an arrival" $corner $failures]
exit [expr {$failures > 0}]
