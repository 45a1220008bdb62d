set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set build_dir $::env(BUILD_DIR)

proc spread {level corner} {
  set in [open $::work_dir/$level.spread]
  set found ""
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq $corner} {
      set found [format "C x%s, R x%s" [lindex $line 2] [lindex $line 3]]
    }
  }
  close $in
  if {$found eq ""} {
    error "$::work_dir/$level.spread has no $corner line"
  }
  return $found
}

# file, view, corner, mode, source, estimate
set views [list \
  huambo_ulc.gds "merged layout" - - "top's GDS with the partition's, the memories' and the cells' layouts" no \
  huambo_ulc.lef "abstract of the top" - - "top's routed database" no \
  ulc_remote.lef "abstract of the partition" - - "the abstract that the top's layout read" no \
  huambo_ulc_slow.lib "timing view" slow func "flat through both levels, with the scaled slow parasitics" yes \
  huambo_ulc_typ.lib "timing view" typ func "flat through both levels, with the typical parasitics" no \
  huambo_ulc_fast.lib "timing view" fast func "flat through both levels, with the scaled fast parasitics" yes \
  huambo_ulc.v "final netlist of the top" - - "top's routed database" no \
  ulc_remote.v "final netlist of the partition" - - "partition's routed database" no \
  huambo_ulc_slow.spef "parasitics of the top" slow - "maximum RC: [spread huambo_ulc slow] on the typical extraction" yes \
  huambo_ulc_typ.spef "parasitics of the top" typ - "typical RC: the flow's extraction rules" no \
  huambo_ulc_fast.spef "parasitics of the top" fast - "minimum RC: [spread huambo_ulc fast] on the typical extraction" yes \
  ulc_remote_slow.spef "parasitics of the partition" slow - "maximum RC: [spread ulc_remote slow] on the typical extraction" yes \
  ulc_remote_typ.spef "parasitics of the partition" typ - "typical RC: the flow's extraction rules" no \
  ulc_remote_fast.spef "parasitics of the partition" fast - "minimum RC: [spread ulc_remote fast] on the typical extraction" yes \
  huambo_ulc.func.sdc "constraints of the top" all func "committed constraints" - \
  huambo_ulc.shift.sdc "constraints of the top" all shift "committed constraints" - \
  ulc_remote.func.sdc "constraints of the partition" all func "committed constraints" - \
  ulc_remote.shift.sdc "constraints of the partition" all shift "committed constraints" - \
  huambo_ulc.clocks.rpt "clock report" "slow, fast" func "flat through both levels, with the scaled slow and fast parasitics" yes \
  huambo_ulc.liberty_check.txt "timing views against flat timing" "slow, fast" func "the views in a wrapper and flat timing, with the scaled parasitics" yes \
  huambo_ulc_spares.csv "spare cells of the top" - - "top's routed database" no \
  ulc_remote_spares.csv "spare cells of the partition" - - "partition's routed database" no \
]

set out [open $out_dir/MANIFEST.txt.part w]
puts $out "Hand-off views of huambo_ulc"
puts $out ""
puts $out "Commit: $::env(HANDOFF_COMMIT)"
foreach level {huambo_ulc ulc_remote} {
  set database $build_dir/$level/finish.odb
  set in [open $build_dir/$level/finish.key]
  set key [lindex [read $in] 0]
  close $in
  puts $out "Routed database of $level: [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}], layout inputs $key"
}
puts $out ""
puts $out [format "%-30s %-33s %-10s %-6s %-9s %s" file view corner mode estimate source]
foreach {file view corner mode source estimate} $views {
  if {![file exists $out_dir/$file]} {
    error "$out_dir/$file is missing"
  }
  puts $out [format "%-30s %-33s %-10s %-6s %-9s %s" $file $view $corner $mode $estimate $source]
}
puts $out ""
puts $out "Corners: slow is 1.08 V and 125 C, typ 1.20 V and 25 C, fast 1.32 V and -40 C (memories -55 C)."
puts $out "The memories have Liberty at all three corners, so no view rests on a typical-only memory model."
puts $out "The timing views are written from the functional constraints without their driving cells, one"
puts $out "corner in each session, from both routed netlists and their parasitics, so no view rests on the"
puts $out "partition's abstract. Their arcs count from clk_core and pclk, and the divided clocks' ports"
puts $out "change or are sampled only on every second (clk_half) or fourth (clk_quarter) clk_core edge."
puts $out "The constraints find each port budget's reference register with the sign-off command's sdc.tcl."
puts $out "The slow and fast parasitics are the typical extraction scaled by the ratio of the kit's maximum"
puts $out "or minimum totals to its nominal totals, so they and every view timed with them are estimates."
puts $out "The partition's own timing views, which the top's layout read, are written from the partition's"
puts $out "parasitics listed here, each corner from its own file, so their slow and fast corners are estimates"
puts $out "too. They are not handed off."
puts $out ""
puts $out "sha256"
foreach {file view corner mode source estimate} $views {
  puts $out [lindex [exec sha256sum $out_dir/$file] 0]\ \ $file
}
close $out
file rename -force $out_dir/MANIFEST.txt.part $out_dir/MANIFEST.txt
