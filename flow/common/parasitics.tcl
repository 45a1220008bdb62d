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

# Parasitics of the loaded layout at each corner, as STEM_typ.spef,
# STEM_slow.spef and STEM_fast.spef, with the scale factors in STEM.spread.
# The kit's minimum and maximum rule sets differ from the flow's rules in
# their capacitance model, not only in their corner. The slow and fast files
# are therefore the flow's typical extraction, scaled by the ratio of the
# kit's maximum or minimum totals to its nominal ones on this same layout.
proc write_corner_parasitics {stem} {
  set kit_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
  set name [file tail $stem]

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${stem}_typ.spef

  foreach set {nom max min} {
    extract_parasitics -ext_model_file $kit_rules/ihp-sg13g2.$set.magic.rules
    write_spef $stem.$set.spef
    set totals($set) [spef_totals $stem.$set.spef]
    file delete $stem.$set.spef
  }

  set spread [open $stem.spread.part w]
  foreach {corner set} {slow max fast min} {
    set c_scale [expr {[lindex $totals($set) 0] / [lindex $totals(nom) 0]}]
    set r_scale [expr {[lindex $totals($set) 1] / [lindex $totals(nom) 1]}]
    write_scaled ${stem}_typ.spef ${stem}_$corner.spef $c_scale $r_scale
    puts $spread [format "%s %s %.4f %.4f" $corner $set $c_scale $r_scale]
    puts [format "%s %s: capacitance x%.4f, resistance x%.4f (kit's %s set against its nominal set)" \
      $name $corner $c_scale $r_scale $set]
  }
  close $spread
  file rename -force $stem.spread.part $stem.spread
}

# each loaded corner gets its own file
proc read_corner_parasitics {stem} {
  foreach corner [env_or CORNERS "slow fast"] {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
