# a metal-only fix on the routed partition: the register nearest the first
# cluster's buffer takes its data through that buffer, which keeps the
# function and changes only wires
set block [ord::get_db_block]
set buffer spare_00_buf_2_10
set spare [$block findInst $buffer]
if {$spare eq "NULL"} {
  error "spare fix: no $buffer"
}
lassign [$spare getLocation] spare_x spare_y
set nearest ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set register [$inst getName]
    set net [[$data getNet] getName]
  }
}
eco_connect $buffer A $net
eco_connect $register D spare_fix_data
eco_connect $buffer X spare_fix_data
puts "spare fix: $register/D behind $buffer, [format %.1f [expr {$nearest / 1000.0}]] um away"

# the bad input: a new cell in a metal-only change
if {[env_or SPARE_FIX_EXTRA_CELL 0]} {
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] spare_fix_extra]
  $extra setLocation $spare_x $spare_y
  $extra setPlacementStatus PLACED
}
