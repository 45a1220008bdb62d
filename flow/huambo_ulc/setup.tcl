set design huambo_ulc
set sram_masters {}
set partition ulc_remote

source $::env(FLOW_DIR)/common/stage.tcl
read_kit_lefs

# The layout's antenna check counts a partition pin's gate area only from the
# layer that the abstract names with it, Metal5 for many configuration pins,
# while sign-off counts it on every layer. Long Metal4 runs into those pins
# passed here and failed there, so the partition is read from a copy without
# those layer names. It stands in a folder of its own, because the GDS merge
# reads every LEF beside the DEF.
set lef_file [open $::env(PARTITION_DIR)/$partition.lef]
set lef_text [read $lef_file]
close $lef_file
regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $lef_text {\1 ;} lef_text
file mkdir $::env(LEVEL_DIR)/antenna
set lef_copy $::env(LEVEL_DIR)/antenna/$partition.lef
set lef_file [open $lef_copy.[pid] w]
puts -nonewline $lef_file $lef_text
close $lef_file
file rename -force $lef_copy.[pid] $lef_copy
read_lef $lef_copy
if {[env_or VIEWS_ONLY 0]} {
  return
}

set_thread_count $::env(NUM_CORES)
set views {}
foreach corner {slow fast typ} {
  dict set views $corner [list $::env(PARTITION_DIR)/${partition}_$corner.lib]
}
read_corners $views
