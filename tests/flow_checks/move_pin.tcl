read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} {
  error "no pin $::env(PIN)"
}
set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$shape getTechLayer] getName]
set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
set moved_y [expr {$y + $::env(MOVE)}]
place_pin -pin_name $::env(PIN) -layer $layer -location [list $x $moved_y] \
  -pin_size [list [expr {[$shape getDX] / $dbu}] [expr {[$shape getDY] / $dbu}]]
write_def $::env(OUTPUT)
puts [format "moved %s on %s from (%.3f %.3f) to (%.3f %.3f)" $::env(PIN) $layer $x $y $x $moved_y]
