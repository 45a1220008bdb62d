set step $::env(LIBERTY_CHECK_STEP)
set work_dir $::env(LIBERTY_CHECK_DIR)
file mkdir $work_dir

# port groups of the top with their clock, as the specification budgets them
set groups {
  west west* clk_half 15.384 6.9 0.46
  east east_* clk_half 15.384 7.7 0.46
  reports rpt_* clk_quarter 30.768 12.3 0.92
  APB apb_* pclk 20.0 8.0 0.60
  div_sync div_sync clk_core 7.692 3.85 0.23
}

proc group_ports {} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach {group pattern clock period budget uncertainty} $::groups {
      if {[string match $pattern $name]} {
        lappend found [list $group $name $port]
        break
      }
    }
  }
  return $found
}

# worst slack of the paths through a port, and the register at their other end
proc port_slack {port kind} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $kind -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      if {[get_property $port direction] eq "input"} {
        set other [get_full_name [get_property $path endpoint]]
      } else {
        set other [get_full_name [get_property $path startpoint]]
      }
      set worst [list $slack $other]
    }
  }
  return $worst
}

proc write_slacks {file} {
  set out [open $file.part w]
  foreach entry [group_ports] {
    lassign $entry group name port
    set setup [port_slack $port max]
    set hold [port_slack $port min]
    puts $out [join [list $group $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]] \t]
  }
  close $out
  file rename -force $file.part $file
}

proc read_table {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set in [open $file]
  set rows {}
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    dict set rows [lindex $fields 1] $fields
  }
  close $in
  return $rows
}

switch $step {
  flat {
    source $::env(FLOW_DIR)/scripts/flat_design.tcl
    set corner $::env(CORNERS)
    set_thread_count $::env(NUM_CORES)
    read_flat_design $corner $::env(HANDOFF_DIR)/${design}_$corner.spef $::env(HANDOFF_DIR)/${partition}_$corner.spef \
      $::env(SDC_FILE)

    # The constraints count each budget from the clock arrival at a register
    # near the mean of its clock. The wrapper takes the same times.
    set out [open $work_dir/reference_$corner.txt w]
    foreach clock {clk_core clk_half clk_quarter pclk} {
      set pin [dict get [lrange [at_mean_arrival $clock] 2 end] -reference_pin]
      puts $out [list $clock [get_full_name $pin] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    }
    close $out
    write_slacks $work_dir/flat_$corner.tsv
  }
  model {
    source $::env(FLOW_DIR)/common/stage.tcl
    set design huambo_ulc
    set sram_masters {}
    set corner $::env(CORNERS)
    set references {}
    set in [open $work_dir/reference_$corner.txt]
    while {[gets $in line] >= 0} {
      dict set references [lindex $line 0] [lrange $line 2 3]
    }
    close $in

    # a wrapper with one instance of the timing view, its ports taken from
    # the top's netlist
    set in [open $::env(LEVEL_DIR)/finish.v]
    set declarations {}
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
      } elseif {[regexp {^\s*wire\s} $line]} {
        break
      }
    }
    close $in
    set wrapper $work_dir/${design}_wrapper.v
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join [lmap item $declarations {lindex $item 2}] {, }]);"
    foreach item $declarations {
      puts $out "  [lindex $item 0] [lindex $item 1] [lindex $item 2];"
    }
    puts $out "  $design u_block ([join [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}] {, }]);"
    puts $out "endmodule"
    close $out

    foreach lib [kit_libs $corner] {
      read_liberty $lib
    }
    read_liberty $::env(HANDOFF_DIR)/${design}_$corner.lib
    read_verilog $wrapper
    link_design ${design}_wrapper

    # clocks at the view's pins, and the chip's clocks as virtual clocks
    create_clock -name clk_core -period 7.692 [get_ports clk_core]
    create_clock -name pclk -period 20.0 [get_ports pclk]
    # ideal clocks would take the view's insertion delay off its arcs
    set_propagated_clock [get_clocks {clk_core pclk}]
    foreach {group pattern clock period budget uncertainty} $groups {
      set virtual chip_$clock
      if {[llength [get_clocks -quiet $virtual]] == 0} {
        create_clock -name $virtual -period $period
        lassign [dict get $references $clock] late early
        set_clock_latency -source -late $late $virtual
        set_clock_latency -source -early $early $virtual
      }
    }

    # The view relates every arc to clk_core or pclk, while the chip's
    # divided clocks rise with every second or fourth clk_core edge. A
    # crossing into or out of the view is therefore given that many core
    # cycles for setup, and hold is checked on the launch edge.
    foreach {clock cycles} {chip_clk_half 2 chip_clk_quarter 4} {
      set_multicycle_path -setup $cycles -end -from [get_clocks $clock] -to [get_clocks clk_core]
      set_multicycle_path -hold [expr {$cycles - 1}] -end -from [get_clocks $clock] -to [get_clocks clk_core]
      set_multicycle_path -setup $cycles -start -from [get_clocks clk_core] -to [get_clocks $clock]
      set_multicycle_path -hold [expr {$cycles - 1}] -start -from [get_clocks clk_core] -to [get_clocks $clock]
    }

    # pclk is asynchronous to clk_core, and the view's crossings between them
    # are bounded inside the top.
    set_clock_groups -asynchronous -group [get_clocks {clk_core chip_clk_core chip_clk_half chip_clk_quarter}] \
      -group [get_clocks {pclk chip_pclk}]

    # budgets, uncertainty, derates, drivers and loads as in the functional
    # constraints, which the chip applies to the view's arcs as to any cell
    foreach {group pattern clock period budget uncertainty} $groups {
      set virtual [get_clocks chip_$clock]
      set inputs [get_ports -quiet -filter "direction == input" $pattern]
      set outputs [get_ports -quiet -filter "direction == output" $pattern]
      if {[llength $inputs] > 0} {
        set_input_delay -clock $virtual -max $budget $inputs
        set_input_delay -clock $virtual -min 0 $inputs
      }
      if {[llength $outputs] > 0} {
        set_output_delay -clock $virtual -max $budget $outputs
        set_output_delay -clock $virtual -min 0 $outputs
      }
      set inner [expr {$clock eq "pclk" ? "pclk" : "clk_core"}]
      set_clock_uncertainty -setup $uncertainty -from $virtual -to [get_clocks $inner]
      set_clock_uncertainty -setup $uncertainty -from [get_clocks $inner] -to $virtual
    }
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
    write_sdc $work_dir/${design}_wrapper_$corner.sdc
    write_slacks $work_dir/model_$corner.tsv
  }
  table {
    set flat_slow [read_table $work_dir/flat_slow.tsv]
    set model_slow [read_table $work_dir/model_slow.tsv]
    set flat_fast [read_table $work_dir/flat_fast.tsv]
    set model_fast [read_table $work_dir/model_fast.tsv]
    set rows_per_group 4
    # The view's tables are interpolated, so it may read a few picoseconds
    # either side of flat timing. Beyond that, optimism fails.
    set tolerance [expr {[info exists ::env(LIBERTY_TOLERANCE)] ? $::env(LIBERTY_TOLERANCE) : 0.010}]
    set failures 0
    set out [open $work_dir/liberty_check.txt.part w]
    proc emit {text} {
      puts $::out $text
      puts $text
    }
    proc cell {value} {
      if {$value eq ""} {
        return -
      }
      string map {-0.000 0.000} [format %.3f $value]
    }
    emit "Slack of the top's timing views in a wrapper at the specification's port budgets, against flat timing"
    emit "through both levels, in ns. Setup at the slow corner, hold at the fast corner. The difference is the"
    emit "view's slack minus the flat slack, and the view may be optimistic by $tolerance ns at most."
    emit [format "%-9s %-18s %8s %8s %7s  %8s %8s %7s  %s" group port setup flat diff hold flat diff "flat path end"]
    foreach {group pattern clock period budget uncertainty} $groups {
      set rows {}
      dict for {name fields} $flat_slow {
        if {[lindex $fields 0] ne $group || ([lindex $fields 2] eq "" && [lindex $fields 3] eq "")} {
          continue
        }
        set row [list $name]
        foreach {flat model column} [list $flat_slow $model_slow 2 $flat_fast $model_fast 3] {
          set flat_value [lindex [dict get $flat $name] $column]
          set model_value ""
          if {[dict exists $model $name]} {
            set model_value [lindex [dict get $model $name] $column]
          }
          set difference ""
          if {$flat_value ne "" && $model_value eq ""} {
            emit "FAIL $group $name: the view has no arc where flat timing has a path"
            incr failures
          } elseif {$flat_value ne ""} {
            set difference [expr {$model_value - $flat_value}]
          }
          lappend row $model_value $flat_value $difference
        }
        lappend row [lindex [dict get $flat_slow $name] 4]
        lappend rows $row
      }
      if {[llength $rows] == 0} {
        emit "FAIL $group: no timed port in the flat run"
        incr failures
        continue
      }

      # the worst ports in flat timing, and the one where the view strays most
      set rows [lsort -real -index 2 [lmap row $rows {lreplace $row 2 2 [expr {[lindex $row 2] eq "" ? 1e9 : [lindex $row 2]}]}]]
      set shown [lrange $rows 0 [expr {$rows_per_group - 1}]]
      set farthest ""
      set setup_range {}
      set hold_range {}
      set optimistic 0
      foreach row $rows {
        lassign $row name setup_model setup_flat setup_difference hold_model hold_flat hold_difference
        foreach difference [list $setup_difference $hold_difference] {
          if {$difference ne "" && ($farthest eq "" || abs($difference) > [lindex $farthest 0])} {
            set farthest [list [expr {abs($difference)}] $row]
          }
          if {$difference ne "" && $difference > $tolerance} {
            incr optimistic
          }
        }
        if {$setup_difference ne ""} {
          lappend setup_range $setup_difference
        }
        if {$hold_difference ne ""} {
          lappend hold_range $hold_difference
        }
      }
      if {$farthest ne "" && [lindex $farthest 1] ni $shown} {
        lappend shown [lindex $farthest 1]
      }
      foreach row $shown {
        lassign $row name setup_model setup_flat setup_difference hold_model hold_flat hold_difference other
        if {$setup_flat == 1e9} {
          set setup_flat ""
        }
        emit [format "%-9s %-18s %8s %8s %7s  %8s %8s %7s  %s" $group $name [cell $setup_model] [cell $setup_flat] \
          [cell $setup_difference] [cell $hold_model] [cell $hold_flat] [cell $hold_difference] $other]
      }
      set summary [format "%-9s %d ports" $group [llength $rows]]
      foreach {label values} [list setup $setup_range hold $hold_range] {
        if {[llength $values] > 0} {
          set sorted [lsort -real $values]
          append summary [format ", %s difference %s to %s" $label [cell [lindex $sorted 0]] [cell [lindex $sorted end]]]
        }
      }
      emit $summary
      if {$optimistic > 0} {
        emit "FAIL $group: the view is optimistic by more than $tolerance ns in $optimistic checks"
        incr failures
      }
    }
    set verdict [expr {$failures == 0 ? "pass" : "FAIL"}]
    emit "liberty check: $verdict"
    close $out
    file rename -force $work_dir/liberty_check.txt.part $work_dir/liberty_check.txt
    exit [expr {$failures > 0}]
  }
  default {
    error "unknown step $step"
  }
}
