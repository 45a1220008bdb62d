source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage place

# The divider flops start the divided trunks. They leave the clk_core tree
# and take their clock from the pin through one buffer, so that delay added
# to the clk_core tree later does not move the divided clocks with it. The
# test inputs of the clock muxes leave it too, because the tree builder would
# otherwise balance clk_core through them against the divided registers.
set root [[[ord::get_db_block] findBTerm clk_core] getNet]
set early_pins {}
foreach inst [flops] {
  if {[matches_any [$inst getName] $::env(DIVIDER_FLOPS)]} {
    lappend early_pins "[$inst getName]/CLK"
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $source] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $root} {
        lappend early_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach pin $early_pins {
  [sta::sta_to_db_pin [get_pins $pin]] disconnect
}

# The partitions' clock pins leave the tree as well. The tree is built for
# the top's own registers, and each partition pin is joined to it afterwards
# where its registers inside meet the top's.
set partition_pins {}
foreach clock {clk_core clk_half clk_quarter} {
  foreach pin [block_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lappend partition_pins [list $pin $clock]
    $iterm disconnect
  }
}

set ::cts_options {}
run_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::cts_options

foreach pin $early_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  $iterm connect $root
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -location [location_of_iterm $iterm] \
    -buffer_name divider_clock -net_name divider_clock
  puts "clock: $pin taken from the clk_core pin"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each partition clock pin counts with the mean latency of the partition's
# own registers behind it, as its final clock report gives it.
set inner {}
set in [open $::env(PARTITION_DIR)/reports/finish.clocks.rpt]
while {[gets $in line] >= 0} {
  if {[regexp {^clock (\S+) .* mean_register (\S+)} $line -> clock mean]} {
    dict set inner $clock $mean
  }
}
close $in
proc effective_arrival {pin} {
  set port [lindex [split $pin /] end]
  return [expr {[pin_arrival $pin] + [dict get $::inner $port]}]
}
report_clock_sinks $::env(REPORTS_DIR)/cts.tree.rpt

# three domains in step
# The target is the latest of the top's register means and of the earliest
# time at which each partition's registers can be reached from its domain's
# root. The top's registers are delayed at their root to the target, and each
# partition pin is joined to its tree where its registers meet the target.
proc root_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_property $source is_port]} {
    return [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
  return [[sta::sta_to_db_pin $source] getNet]
}
set clocks {clk_core clk_half clk_quarter}
set roots {}
foreach clock $clocks {
  set root [root_net $clock]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend roots $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach item $partition_pins {
  lassign $item pin clock
  build_trunk $pin [root_net $clock] 400.0
}
estimate_parasitics -placement

set target 0.0
foreach clock $clocks {
  set target [expr {max($target, [mean_arrival [register_clock_pins $clock]])}]
}
foreach item $partition_pins {
  lassign $item pin clock
  set target [expr {max($target, [effective_arrival $pin])}]
}
puts [format "clock: target %.3f" $target]
foreach clock $clocks {
  set registers [register_clock_pins $clock]
  set before [mean_arrival $registers]
  set pins {}
  foreach pin [dict get $roots $clock] {
    if {![string match divider_clock* $pin]} {
      lappend pins $pin
    }
  }
  pad_pin_to $pins $target $registers
  puts [format "clock: %s registers from %.3f to %.3f" $clock $before [mean_arrival $registers]]
}
foreach item $partition_pins {
  lassign $item pin clock
  pad_pin_to $pin [expr {$target - [dict get $inner $clock]}]
  puts [format "clock: %s registers behind it at %.3f" $pin [effective_arrival $pin]]
}

detailed_placement
estimate_parasitics -placement
report_clock_sinks $::env(REPORTS_DIR)/cts.clocks.rpt
puts "clock: [hold_clock_trees] tree cells kept through the repairs"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/cts.final.rpt
report_worst_paths cts 20
save_stage cts
write_summary cts
