source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set failures 0
proc item {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

foreach file [list $::env(LEVEL_DIR)/finish.odb $::env(LEVEL_DIR)/finish.spef $::env(ACTIVITY_FILE)] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}
read_db $::env(LEVEL_DIR)/finish.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/finish.spef

# kit resistances
# setRC.tcl is left out here. Its per-length values for the estimates have
# been written into the database's layers by the earlier stages, and the grid
# analysis takes them: Metal1 at 1.37 ohm a square where the kit gives 0.135,
# and the vias at 2 ohm a cut where it gives 20. The kit's technology LEF
# sets every layer back to its own sheet or cut resistance.
set tech [ord::get_db_tech]
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    puts [format "note  %s %s ohm" [$layer getName] $ohms]
  }
}
close $lef
foreach name {Metal1 Via1 TopMetal1} {
  set ohms [[$tech findLayer $name] getResistance]
  item [expr {$ohms > 0.0}] "$name resistance $ohms ohm from the kit"
}

# workload activity
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+([0-9]+)} $annotation -> annotated] || ![regexp {unannotated\s+([0-9]+)} $annotation -> missing]} {
  puts $annotation
  puts "FAIL  activity annotation not read"
  exit 1
}
set pins [expr {$annotated + $missing}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
item [expr {$share >= 95.0}] [format "activity of %d of %d pins from %s under %s (%.1f%%, at least 95%%)" \
  $annotated $pins [file tail $::env(ACTIVITY_FILE)] $::env(ACTIVITY_SCOPE) $share]

set corner slow
report_power -corner $corner > $::env(REPORTS_DIR)/ir_power.rpt
report_power -corner $corner

# partitions' current
# The partitions' timing views carry no power. Each partition instance draws
# the power of the partition's own analysis instead, which the solver spreads
# over the instance's supply pins, as sign-off does with a hardened block's
# own power.
if {$::env(PARTITION_REPORT) ne ""} {
  if {![file exists $::env(PARTITION_REPORT)]} {
    puts "FAIL  $::env(PARTITION_REPORT) is missing (make ir first)"
    exit 1
  }
  if {[file mtime $::env(PARTITION_REPORT)] < [file mtime $::env(PARTITION_DIR)/finish.odb]} {
    puts "FAIL  $::env(PARTITION_REPORT) is older than the partition's finish.odb (make ir first)"
    exit 1
  }
  set in [open $::env(PARTITION_REPORT)]
  set partition_power ""
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "VDD" && [lindex $line 1] eq $corner} {
      set partition_power [lindex $line 2]
    }
  }
  close $in
  if {![string is double -strict $partition_power] || $partition_power <= 0.0} {
    puts "FAIL  no $corner power in $::env(PARTITION_REPORT)"
    exit 1
  }
  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ulc_remote"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $partition_power -corner $corner
      incr partitions
    }
  }
  item [expr {$partitions == 4}] [format "%d partitions at %.1f mW each, from %s" $partitions \
    [expr {1000.0 * $partition_power}] $::env(PARTITION_REPORT)]
}

# static drop
# The straps of the level's highest supply layer are its supply pins, so the
# sources stand on them. The partition's TopMetal1 straps are fed by the
# top's TopMetal2 straps that cross them, and the top's TopMetal2 straps by
# the chip.
set limit $::env(IR_LIMIT_PCT)
set summary [open $::env(REPORTS_DIR)/ir_drop.rpt w]
puts $summary "net corner power_w supply_v worst_drop_v worst_pct limit_pct worst_instance x_um y_um activity"
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/ir_$net.csv
  with_output_to_variable report {
    analyze_power_grid -net $net -corner $corner -source_type STRAPS -voltage_file $voltages
  }
  puts $report
  if {![regexp {Total power\s*:\s*(\S+)} $report -> power] || ![regexp {Supply voltage\s*:\s*(\S+)} $report -> supply] \
    || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $report -> drop]} {
    puts "FAIL  $net: no drop in the report"
    incr failures
    continue
  }
  # the ground's drop counts against the supply's voltage
  if {$net eq "VDD"} {
    set nominal $supply
  }

  # worst cell, from the voltage of every supply pin
  set in [open $voltages]
  gets $in
  set worst_drop -1.0
  while {[gets $in line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set pin_drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$pin_drop > $worst_drop} {
      set worst_drop $pin_drop
      set worst [list $instance $x $y]
    }
  }
  close $in
  set pct [expr {100.0 * $drop / $nominal}]
  lassign $worst instance x y
  puts $summary [format "%s %s %.4g %.3f %.4g %.3f %.2f %s %s %s %s" $net $corner $power $nominal $drop $pct $limit \
    $instance $x $y [file tail $::env(ACTIVITY_FILE)]]
  item [expr {$pct <= $limit}] [format "%s worst static drop %.2f mV (%.3f%% of %.2f V, limit %.2f%%) at %s (%s, %s um), %.1f mW" \
    $net [expr {1000.0 * $drop}] $pct $nominal $limit $instance $x $y [expr {1000.0 * $power}]]
}
close $summary

puts "static drop with the workload's activity: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
