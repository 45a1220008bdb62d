source $::env(FLOW_DIR)/scripts/flat_design.tcl
set corner $::env(CORNERS)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir

# The views are written from the functional constraints without their
# driving cell, which write_timing_model would count into every arc of the
# clock ports.
set in [open $::env(VIEWS_SDC_SOURCE)]
set lines [split [read $in] \n]
close $in
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "$::env(VIEWS_SDC_SOURCE): $dropped set_driving_cell lines, one expected"
}
set views_sdc $work_dir/$design.views.sdc
set out [open $views_sdc w]
puts -nonewline $out [join $kept \n]
close $out

set_thread_count $::env(NUM_CORES)
read_flat_design $corner $out_dir/${design}_$corner.spef $out_dir/${partition}_$corner.spef $views_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
