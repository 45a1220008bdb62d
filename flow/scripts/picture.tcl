set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_def $::env(LEVEL_DIR)/$::env(STAGE).def

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set supplies [expr {$::env(STAGE) in {floorplan place} ? "true" : "false"}]
save_image -width 1600 \
  -display_option [list "Nets/Power" $supplies] -display_option [list "Nets/Ground" $supplies] \
  $::env(REPORTS_DIR)/$::env(STAGE).png

if {$::env(STAGE) ne "floorplan"} {
  save_image -width 1600 -display_option {"Layers/*" false} -display_option {"Nets/*" false} \
    -display_option {"Heat Maps/Placement Density" true} $::env(REPORTS_DIR)/$::env(STAGE)_density.png
}
