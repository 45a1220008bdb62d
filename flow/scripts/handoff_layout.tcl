source $::env(FLOW_DIR)/common/stage.tcl
set level $::env(LEVEL)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
file mkdir $out_dir $work_dir
read_db [stage_path finish odb]

proc spef_totals {file} {
  set in [open $file]
  set capacitance 0.0
  set resistance 0.0
  set section ""
  while {[gets $in line] >= 0} {
    set word [lindex [split $line] 0]
    switch -- $word {
      *D_NET {
        set capacitance [expr {$capacitance + [lindex $line 2]}]
      }
      *RES - *CAP - *CONN - *END {
        set section $word
      }
      default {
        if {$section eq "*RES" && [string is digit -strict $word]} {
          set resistance [expr {$resistance + [lindex $line 3]}]
        }
      }
    }
  }
  close $in
  if {$capacitance <= 0 || $resistance <= 0} {
    error "$file holds no parasitics"
  }
  list $capacitance $resistance
}

# A scaled copy changes only the units in the header, so every value of the
# extraction is kept as written.
proc write_scaled {source target c_scale r_scale} {
  set in [open $source]
  set out [open $target.part w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      set line [format "*C_UNIT %.4f PF" $c_scale]
      incr replaced
    } elseif {$line eq "*R_UNIT 1 OHM"} {
      set line [format "*R_UNIT %.4f OHM" $r_scale]
      incr replaced
    }
    puts $out $line
    if {$line eq "*NAME_MAP"} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
  if {$replaced != 2} {
    file delete $target.part
    error "$source: the header lacks *C_UNIT 1 PF or *R_UNIT 1 OHM"
  }
  file rename -force $target.part $target
}

# typical, with the flow's rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/${level}_typ.spef

# The kit's minimum and maximum rule sets differ from the flow's rules in
# their capacitance model, not only in their corner. The slow and fast files
# are therefore the flow's extraction, scaled by the ratio of the kit's
# maximum or minimum totals to its nominal ones on this same layout.
foreach set {nom max min} {
  extract_parasitics -ext_model_file $kit_rules/ihp-sg13g2.$set.magic.rules
  write_spef $work_dir/$level.$set.spef
  set totals($set) [spef_totals $work_dir/$level.$set.spef]
  file delete $work_dir/$level.$set.spef
}
set spread [open $work_dir/$level.spread w]
foreach {corner set} {slow max fast min} {
  set c_scale [expr {[lindex $totals($set) 0] / [lindex $totals(nom) 0]}]
  set r_scale [expr {[lindex $totals($set) 1] / [lindex $totals(nom) 1]}]
  write_scaled $out_dir/${level}_typ.spef $out_dir/${level}_$corner.spef $c_scale $r_scale
  puts $spread [format "%s %s %.4f %.4f" $corner $set $c_scale $r_scale]
  puts [format "%s %s: capacitance x%.4f, resistance x%.4f (kit's %s set against its nominal set)" \
    $level $corner $c_scale $r_scale $set]
}
close $spread

# the top's abstract, from the same database
if {[env_or HANDOFF_LEF ""] ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
