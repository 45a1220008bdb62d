proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc kit_libs {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  switch $corner {
    slow { set cells 1p08V_125C; set srams 1p08V_125C }
    fast { set cells 1p32V_m40C; set srams 1p32V_m55C }
    typ { set cells 1p20V_25C; set srams 1p20V_25C }
    default { error "unknown corner $corner" }
  }
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib]
  foreach master $::sram_masters {
    lappend files $kit/sg13g2_sram/lib/${master}_${corner}_$srams.lib
  }
  return $files
}

proc read_kit_lefs {} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# one session can hold several corners, except where a view is written
proc read_corners {extra_libs} {
  set corners [env_or CORNERS "slow fast"]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $extra_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_layer_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_layer_range {} {
  set signal [env_or MIN_ROUTING_LAYER Metal2]-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $signal -clock [env_or CLOCK_ROUTING_LAYERS $signal]
}

proc stage_path {stage suffix} {
  return $::env(LEVEL_DIR)/$stage.$suffix
}

# Behind the tree the port budgets count from the mean clock arrival, which
# the constraints read from the tree once clock_tree_built is set.
proc load_stage {stage} {
  read_db [stage_path $stage odb]
  set_layer_values
  set_layer_range
  if {$stage in {cts route finish}} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {$stage in {cts route finish}} {
    set_propagated_clock [all_clocks]
  }
}

# Options that only the installed place-and-route tool takes come from hook
# files beside its other settings. Without them the plain commands run.
proc run_hook {name} {
  set file [file join [env_or PNR_HOOK_DIR ""] pnr_$name.tcl]
  if {[file exists $file]} {
    source $file
  }
}

proc set_routing_adjustments {} {
  foreach item $::env(ROUTING_ADJUSTMENTS) {
    lassign [split $item :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
}

# Timed flat, the top aligns the mean register arrival of a partition's three
# clocks, where the partition alone times them from one edge at its pins, so
# a path between two of its clocks can lose hold in the chip. The repairs of
# such a level ask every path between two of its clocks for this uncertainty.
proc ratio_hold_uncertainty {} {
  set value [env_or RATIO_HOLD_UNCERTAINTY ""]
  if {$value eq ""} {
    return
  }
  set clocks {clk_core clk_half clk_quarter}
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        set_clock_uncertainty -hold $value -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

# One global route and the number of congested gcells that it leaves. The
# router keeps the congestion markers of a route in the database, and a route
# that finds no overflow stores none of its own, so its report would hold the
# markers of an earlier route (an incremental update, say). Those are dropped
# first, and an old report is removed, since none is written when nothing
# overflows.
proc global_route_overflow {report args} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      odb::dbMarkerCategory_destroy $category
    }
  }
  file delete -force $report
  global_route -congestion_report_file $report {*}$args
  return [count_lines $report "*violation type*"]
}

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match $pattern $line]} {
      incr count
    }
  }
  close $in
  return $count
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc flops {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

proc block_instances {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend result $inst
    }
  }
  return $result
}

proc instances_of {master_name} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend result $inst
    }
  }
  return $result
}

proc area_of {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc standard_cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
      lappend result $inst
    }
  }
  return $result
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

proc utilization_pct {} {
  lassign [core_box] x0 y0 x1 y1
  set used [expr {[area_of [standard_cells]] + [area_of [block_instances]]}]
  return [expr {100.0 * $used / (($x1 - $x0) * ($y1 - $y0))}]
}

proc worst_slack_text {kind} {
  if {[catch {set value [sta::worst_slack_cmd $kind]}]} {
    return n/a
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

proc total_slack_text {} {
  if {[catch {set value [sta::total_negative_slack_cmd max]}]} {
    return n/a
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

# one line per stage
proc write_summary {stage {overflow n/a} {markers n/a}} {
  set area [format %.0f [area_of [standard_cells]]]
  set use [format %.1f [utilization_pct]]
  set line [format "%-9s wns %s tns %s hold %s overflow %s drc %s cell_area_um2 %s utilization_pct %s" \
    $stage [worst_slack_text max] [total_slack_text] [worst_slack_text min] $overflow $markers $area $use]
  set file [open $::env(REPORTS_DIR)/$stage.summary w]
  puts $file $line
  close $file
  puts $line
}

proc save_stage {stage} {
  write_db [stage_path $stage odb.part]
  write_def [stage_path $stage def]
  write_sdc [stage_path $stage sdc]
  file rename -force [stage_path $stage odb.part] [stage_path $stage odb]
}

proc report_worst_paths {stage count} {
  report_checks -path_delay max -group_path_count $count -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/$stage.setup.rpt
  report_checks -path_delay min -group_path_count $count -digits 3 > $::env(REPORTS_DIR)/$stage.hold.rpt
}

# A delay cell beside each port pin, between the pin and all that it drives
# or that drives it. The cells are kept through the repairs.
proc delay_ports {ports cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [core_box] x0 y0 x1 y1
  set count 0
  foreach port $ports {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $x0 + 5), $x1 - 5)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $y0 + 5), $y1 - 5)}]
    set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects $port] -location [list $x $y] \
      -buffer_name port_delay -net_name port_delay]
    set_dont_touch $inst
    incr count
  }
  return $count
}
