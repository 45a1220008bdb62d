source [file join [file dirname [info script]] setup.tcl]
source $::env(FLOW_DIR)/common/clocks.tcl
load_stage place

# The divider flops start the divided trunks, and the test inputs of the
# muxes see clk_core only in the shift mode. Both leave the tree while it is
# built and hang on its root afterwards, ahead of any matching delay. The
# partitions' clock pins leave it too, and each gets a trunk of its own.
proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}
set early_pins {}
foreach inst [flops] {
  if {[matches_any [$inst getName] $::env(DIVIDER_FLOPS)]} {
    lappend early_pins "[$inst getName]/CLK"
  }
}
foreach clock {clk_half clk_quarter} {
  foreach source [get_property [get_clocks $clock] sources] {
    set inst [[sta::sta_to_db_pin $source] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [port_net clk_core]} {
        lappend early_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
foreach pin $early_pins {
  [sta::sta_to_db_pin [get_pins $pin]] disconnect
}
set partition_pins {}
foreach clock {clk_core clk_half clk_quarter} {
  foreach pin [block_clock_pins $clock] {
    lappend partition_pins [list $pin $clock]
    [sta::sta_to_db_pin [get_pins $pin]] disconnect
  }
}

# top's own trees
set ::cts_options {}
run_hook cts
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -root_buf sg13g2_buf_16 \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {*}$::cts_options
foreach pin $early_pins {
  [sta::sta_to_db_pin [get_pins $pin]] connect [port_net clk_core]
}

# roots
# A strong buffer at each clock pin keeps the port's own net short, and one
# at each test mux output drives the divided trunks and trees, because the
# mux is a weak cell.
insert_root [port_net clk_core] clock_root
insert_root [port_net pclk] clock_root
foreach clock {clk_half clk_quarter} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  insert_root [[sta::sta_to_db_pin $source] getNet] divided_root
}
detailed_placement
proc root_net {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_property $source is_port]} {
    set net [port_net [get_full_name $source]]
  } else {
    set net [[sta::sta_to_db_pin $source] getNet]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(clock|divided)_root} [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "no root buffer on [$net getName]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_sinks $::env(REPORTS_DIR)/cts.tree.rpt

# trunks
# Each partition clock pin gets its own trunk of strong repeaters from its
# domain's root, on the thick upper metals.
set clocks {clk_core clk_half clk_quarter}
set tree_roots {}
foreach clock $clocks {
  foreach iterm [[root_net $clock] getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && $name ni $early_pins} {
      dict lappend tree_roots $clock $name
    }
  }
}
set ::trunk_nets {}
set trunk_heads {}
set head_of {}
foreach item $partition_pins {
  lassign $item pin clock
  set cells [build_trunk $pin [root_net $clock] $::env(TRUNK_STEP)]
  dict lappend trunk_heads $clock "[get_full_name [lindex $cells end]]/A"
  dict set head_of $pin "[get_full_name [lindex $cells end]]/A"
  foreach cell $cells {
    lappend ::trunk_nets [get_full_name [get_nets -of_objects [get_pins "[get_full_name $cell]/X"]]]
  }
}
run_hook trunk
detailed_placement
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
# clk_core matching delay
# The divided trunks start behind the divider flop, the mux and their root
# buffer. clk_core's trunks and tree get the same delay once, at the root,
# in front of all of them.
set divided_start [mean_arrival [concat [dict get $trunk_heads clk_half] [dict get $trunk_heads clk_quarter]]]
set core_loads [concat [dict get $trunk_heads clk_core] [dict get $tree_roots clk_core]]
set added [pad_group $core_loads $divided_start $core_loads]
puts [format "clock: clk_core trunks start at %.3f for %.3f, %d cells of matching delay" \
  [mean_arrival $core_loads] $divided_start $added]

# three domains in step
# The target is the latest of the top's register means and of the partition
# registers reached through their trunks. The top's trees and the trunks are
# delayed at their root, so that the last repeater of each trunk still
# drives its partition pin.
estimate_parasitics -placement
set target 0.0
foreach clock $clocks {
  set target [expr {max($target, [mean_arrival [register_clock_pins $clock]])}]
}
foreach item $partition_pins {
  set target [expr {max($target, [effective_arrival [lindex $item 0]])}]
}
puts [format "clock: target %.3f" $target]
foreach clock $clocks {
  set registers [register_clock_pins $clock]
  set before [mean_arrival $registers]
  set added [pad_group [dict get $tree_roots $clock] $target $registers]
  puts [format "clock: %s registers from %.3f to %.3f, %d cells" $clock $before [mean_arrival $registers] $added]
}
foreach item $partition_pins {
  lassign $item pin clock
  set before [effective_arrival $pin]
  pad_pin_to [dict get $head_of $pin] [expr {$target - [dict get $inner $clock]}] $pin
  puts [format "clock: %s registers behind it from %.3f to %.3f" $pin $before [effective_arrival $pin]]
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

# output hold
# Timed flat, the outputs are held against the mean clock of all registers,
# the partitions' included, with no credit for a shared clock path, and the
# top's own registers can lead that mean. Neither level sees it alone, so
# each output on a divided clock gets a delay cell beside its pin on top of
# the margin of the hold repair.
set added [delay_ports [get_ports -filter "direction == output" {east_* rpt_*}] sg13g2_dlygate4sd2_1]
puts "clock: $added outputs with a delay cell"
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/cts.skew.rpt
report_clock_sinks $::env(REPORTS_DIR)/cts.final.rpt
report_worst_paths cts 20
save_stage cts
write_summary cts
