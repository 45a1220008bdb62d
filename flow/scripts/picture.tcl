set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_def $::env(LEVEL_DIR)/$::env(STAGE).def

set supplies [expr {$::env(STAGE) in {floorplan place} ? "true" : "false"}]
set file [env_or PICTURE_FILE $::env(REPORTS_DIR)/$::env(STAGE).png]
save_image -width [env_or PICTURE_WIDTH 1600] \
  -display_option [list "Nets/Power" $supplies] -display_option [list "Nets/Ground" $supplies] $file
if {$::env(STAGE) ne "floorplan" && [env_or PICTURE_FILE ""] eq ""} {
  save_image -width 1600 -display_option {"Layers/*" false} -display_option {"Nets/*" false} \
    -display_option {"Heat Maps/Placement Density" true} $::env(REPORTS_DIR)/$::env(STAGE)_density.png
}
