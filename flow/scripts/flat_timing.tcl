source $::env(FLOW_DIR)/scripts/flat_design.tcl
set corner $::env(CORNERS)
set parasitics_set $::env(PARASITICS_SET)
set report_file $::env(REPORTS_DIR)/flat_timing_${parasitics_set}_$corner.rpt
file delete $report_file
set_thread_count $::env(NUM_CORES)

proc one_file {pattern hint} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} {
    error "expected one file $pattern, found [llength $found]; $hint"
  }
  return [lindex $found 0]
}

# netlists and parasitics of each level at this corner
switch -- $parasitics_set {
  signoff {
    set folder $::env(SIGNOFF_DIR)
    set hint "run both levels' sign-off first"
    set top_netlist [one_file $folder/$design/layout/final.v $hint]
    set partition_netlist [one_file $folder/$partition/layout/final.v $hint]
    set top_spef [one_file $folder/$design/parasitics/${corner}_*.spef $hint]
    set partition_spef [one_file $folder/$partition/parasitics/${corner}_*.spef $hint]
    set source_text "sign-off's layout export and extraction of each level"
  }
  handoff {
    set folder $::env(HANDOFF_DIR)
    set hint "write the hand-off views first"
    set top_netlist [one_file $folder/$design.v $hint]
    set partition_netlist [one_file $folder/$partition.v $hint]
    set top_spef [one_file $folder/${design}_$corner.spef $hint]
    set partition_spef [one_file $folder/${partition}_$corner.spef $hint]
    set source_text "the hand-off's netlist and corner parasitics of each level"
  }
  default {
    error "unknown set of parasitics $parasitics_set, expected signoff or handoff"
  }
}
read_flat_design $corner $top_spef $partition_spef $::env(SDC_FILE) $top_netlist $partition_netlist

set out [open $report_file.part w]
set failures 0
proc fail {text} {
  puts $::out "FAIL $text"
  puts "FAIL $text"
  incr ::failures
}
puts $out "Flat timing of $design through both levels, $corner corner, functional mode"
puts $out "Constraints: [file tail $::env(SDC_FILE)]"
puts $out "Netlists and parasitics: $source_text, the partition's for each of [llength $partitions] copies"
puts $out "Files: $top_spef, $partition_spef"
puts $out ""

# Every net with a load must carry parasitics, or the figures below are
# estimates. Unread memory outputs, ignored inputs and spare ties drive none.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
    set listed 1
    continue
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    fail "unannotated driver $name was not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  set loads {}
  if {$net ne ""} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {!$listed} {
  fail "the parasitic annotation report was not read"
} elseif {$unloaded + [llength $missing] != $count} {
  fail "the parasitic annotation report lists $count drivers, of which [expr {$unloaded + [llength $missing]}] were read"
}
puts $out "Drivers without parasitics: $unloaded with no load, [llength $missing] with loads"
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics, first [lindex $missing 0]"
}
puts $out ""

# worst slack and failing endpoints of each check
puts $out [format "%-6s %12s %10s %8s" check "worst (ns)" endpoints failing]
foreach {check kind} {setup max hold min} {
  set worst [sta::worst_slack_cmd $kind]
  set endpoints [llength [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]]
  set failing [llength [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max -1e-12]]
  if {$endpoints == 0 || abs($worst) > 1e20} {
    fail "$check: no timed path"
    continue
  }
  set worst_ns [expr {$worst * 1e9}]
  puts $out [format "%-6s %12.3f %10d %8d" $check $worst_ns $endpoints $failing]
  if {$failing > 0 || $worst_ns < 0} {
    fail [format "%s: worst slack %.3f ns, %d endpoints failing" $check $worst_ns $failing]
  }
}
puts $out ""
sta::with_output_to_variable paths {report_checks -path_delay max -group_path_count 1 -digits 3}
puts $out $paths
sta::with_output_to_variable paths {report_checks -path_delay min -group_path_count 1 -digits 3}
puts $out $paths
close $out
file rename -force $report_file.part $report_file

if {$failures > 0} {
  puts "flat timing $parasitics_set $corner: $failures failures, see $report_file"
  exit 1
}
puts "flat timing $parasitics_set $corner: pass, see $report_file"
