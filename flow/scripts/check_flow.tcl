source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set level $::env(LEVEL)
set database [env_or CHECK_DATABASE [stage_path route odb]]
set drc_report [env_or CHECK_DRC_REPORT $::env(REPORTS_DIR)/route.drc.rpt]
set route_summary [env_or CHECK_ROUTE_SUMMARY $::env(REPORTS_DIR)/global_route.summary]
set pending_file [env_or PENDING_FILE [file join $::env(FLOW_DIR) .. signoff pending]]
set out_dir [env_or CHECK_OUT_DIR $::env(REPORTS_DIR)]
file mkdir $out_dir

# Each mode is timed at each corner in a session of its own, with only that
# corner's libraries loaded, because a session with several corners mixes
# their clock latencies and port budgets. Such a session writes its items
# to a results file, and the main session judges them with the rest.
set timed_mode [env_or CHECK_MODE ""]
set results ""
if {$timed_mode ne ""} {
  set corner $::env(CORNERS)
  set results_file $out_dir/check_flow_${timed_mode}_$corner.results
  file delete $results_file
  set results [open $results_file.part w]
}

# pending rows, which the main session reads
set pending {}
if {$timed_mode eq ""} {
  if {![file exists $pending_file]} {
    puts "FAIL  $pending_file is missing"
    exit 1
  }
  set in [open $pending_file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pending [lindex [split $line] 0]
    }
  }
  close $in
}

set used_rows {}
proc listed_as {key} {
  foreach row $::pending {
    if {[string match $row $key] || [string match "$row:*" $key]} {
      dict set ::used_rows $row 1
      return $row
    }
  }
  return ""
}

set failures 0
set open_items 0
proc item {key ok text} {
  if {$::results ne ""} {
    puts $::results [list item $key $ok $text]
    return
  }
  set key "$::level:$key"
  if {$ok} {
    puts "pass  $key  $text"
    return
  }
  set row [listed_as $key]
  if {$row ne ""} {
    puts "open  $key  $text (pending as $row)"
    incr ::open_items
  } else {
    puts "FAIL  $key  $text"
    incr ::failures
  }
}

proc captured_lines {text} {
  set lines {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend lines [string trim $line]
    }
  }
  return $lines
}

proc sample {lines} {
  set shown [lrange $lines 0 2]
  if {[llength $lines] > 3} {
    lappend shown "..."
  }
  return [join $shown "; "]
}

if {![file exists $database]} {
  puts "FAIL  $level: $database is missing"
  exit 1
}
read_db $database
set_layer_values
set_layer_range
set block [ord::get_db_block]

# constraints as the flow reads them behind the tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_lines [captured_lines [utl::teeStringEnd]]
set sdc_warnings [lsearch -all -inline -glob $sdc_lines {*WARNING*}]
set_propagated_clock [all_clocks]

# slack of one mode at one corner
# Warnings on reading the constraints go to the main session as a note,
# because it judges the flow's own constraints itself. Where extraction
# stops on a fault of the wires, the slack is taken from the global routes,
# so that the report still shows it.
if {$timed_mode ne ""} {
  if {[llength $sdc_warnings] > 0} {
    puts $results [list note "$timed_mode/$corner: [llength $sdc_warnings] warnings while reading [file tail $::env(SDC_FILE)] [sample $sdc_warnings]"]
  }

  set wires "extracted wires"
  set spef $out_dir/check_flow_${timed_mode}_$corner.spef
  if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules}]} {
    estimate_parasitics -global_routing
    set wires "global routes"
  } else {
    write_spef $spef
    read_spef $spef
    file delete $spef
  }

  foreach {delay data_check async_check} {max setup recovery min hold removal} {
    utl::teeStringBegin
    report_checks -path_delay $delay -format slack_only -digits 3
    set lines [captured_lines [utl::teeStringEnd]]
    set data {}
    set async {}
    foreach line $lines {
      if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
        if {$group eq "asynchronous"} {
          lappend async $slack
        } else {
          lappend data [list $slack $group]
        }
      }
    }
    if {[llength $data] == 0} {
      item slack:$data_check/$timed_mode/$corner 0 "no timed path in report_checks -path_delay $delay"
    } else {
      lassign [lindex [lsort -real -index 0 $data] 0] worst group
      item slack:$data_check/$timed_mode/$corner [expr {$worst >= 0}] "worst $worst ns ($group, $wires)"
    }
    if {[llength $async] > 0} {
      set worst [tcl::mathfunc::min {*}$async]
      item slack:$async_check/$timed_mode/$corner [expr {$worst >= 0}] "worst $worst ns ($wires)"
    }
  }

  close $results
  file rename -force $results_file.part $results_file
  exit 0
}

item sdc:read/func [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] warnings while reading [file tail $::env(SDC_FILE)] [sample $sdc_warnings]"

# gaps in the constraints
# Input ports that drive nothing are listed as endpoints, though no path
# ends there, so they are left to the structure check.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set findings [captured_lines [utl::teeStringEnd]]
set endpoints {}
set unread {}
foreach line [lsearch -all -inline -not -glob $findings {*unconstrained endpoints*}] {
  set bterm [$block findBTerm $line]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    lappend unread $line
  } else {
    lappend endpoints $line
  }
}
item constrained:endpoints/func [expr {[llength $endpoints] == 0}] \
  "[llength $endpoints] unconstrained endpoints [sample $endpoints]"
if {[llength $unread] > 0} {
  puts "note  $level: input ports that drive nothing: $unread"
}

foreach {flags name} {
  -no_output_delay output_delay
  {-no_clock -multiple_clock} clock
  -loops loops
  -generated_clocks generated_clocks
} {
  utl::teeStringBegin
  check_setup -verbose {*}$flags
  set findings [captured_lines [utl::teeStringEnd]]
  # Spare flip-flops wait with their clock tied low until a fix uses them.
  if {$name eq "clock"} {
    set spares [lsearch -all -inline -regexp $findings {^(\S+/)?spare_\S+/CLK$}]
    set findings [lsearch -all -inline -not -regexp $findings {^(\S+/)?spare_\S+/CLK$}]
    if {[llength $spares] > 0} {
      puts "note  $level: [llength $spares] spare flip-flops with their clock tied"
      set findings [lsearch -all -inline -not -glob $findings "*There are [llength $spares] unclocked register/latch pins*"]
    }
  }
  item constrained:$name/func [expr {[llength $findings] == 0}] "check_setup $flags: [expr {[llength $findings] ? [sample $findings] : "clean"}]"
}

# placement
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set findings [captured_lines [utl::teeStringEnd]]
item placement:legal [expr {$status == 0}] "check_placement: [expr {$status ? [sample $findings] : "clean"}]"

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
item placement:placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances not placed [sample $unplaced]"

# macros inside the die, on the grid and apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [block_instances]
set outside {}
set off_grid {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend off_grid [$inst getName]
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $first] getName]/[[lindex $macros $second] getName]"
    }
  }
}
item macros:inside [expr {[llength $outside] == 0}] "[llength $macros] macros, [llength $outside] outside the die [sample $outside]"
item macros:on_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] macros off the manufacturing grid [sample $off_grid]"
item macros:overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs [sample $overlaps]"

# supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
item grid:nets [expr {[llength $supplies] >= 2}] "supply nets: [lmap net $supplies {$net getName}]"
foreach net $supplies {
  utl::teeStringBegin
  set status [catch {check_power_grid -net [$net getName]} message]
  set findings [captured_lines [utl::teeStringEnd]]
  item grid:connected/[$net getName] [expr {$status == 0}] "check_power_grid: [expr {$status ? "$message [sample $findings]" : "connected"}]"
}

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item grid:pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins on no net [sample $loose]"

# signal routing
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}

# The router's own connectivity query also fails a net whose wire misses
# one of its pins, which the count of wires above cannot see.
utl::teeStringBegin
set status [catch {design_is_routed -verbose} connected]
set findings [captured_lines [utl::teeStringEnd]]
if {$status != 0} {
  lappend findings $connected
}
set reached [expr {$status == 0 && $connected == 1}]
item routing:opens [expr {$reached && [llength $unrouted] == 0}] \
  "$routed nets routed, [llength $unrouted] without wires, [expr {$reached ? "every pin reached" : "open: [sample $findings]"}] [sample $unrouted]"

# Detailed routing starts from the last global route of the route stage,
# whose congested gcells its summary line gives as "overflow N".
if {![file exists $route_summary]} {
  item routing:overflow 0 "global route summary $route_summary is missing"
} else {
  set in [open $route_summary]
  set text [read $in]
  close $in
  if {[regexp {^global_route .* overflow ([0-9]+) } $text -> congested]} {
    item routing:overflow [expr {$congested == 0}] \
      "$congested congested gcells in the global route that detailed routing starts from"
  } else {
    item routing:overflow 0 "no overflow figure in [file tail $route_summary]: [string trim $text]"
  }
}

# The router's last report holds its remaining markers, a violation type
# line followed by the box and its layer.
if {![file exists $drc_report]} {
  item routing:rules 0 "router report $drc_report is missing"
} else {
  set markers {}
  set type ""
  set in [open $drc_report]
  while {[gets $in line] >= 0} {
    if {[regexp {violation type:\s*(.*\S)} $line -> type]} {
      continue
    }
    if {$type ne "" && [regexp {on Layer\s+(\S+)} $line -> layer]} {
      dict incr markers "rules/[string map {" " _} $type]/$layer"
      set type ""
    }
  }
  close $in
  if {$type ne ""} {
    dict incr markers "rules/[string map {" " _} $type]/unknown"
  }
  if {[dict size $markers] == 0} {
    item routing:rules 1 "router report [file tail $drc_report]: no markers"
  }
  dict for {rule count} $markers {
    item routing:$rule 0 "$count router markers"
  }
}

# antennas left on the detailed routes
utl::teeStringBegin
set status [catch {check_antennas -report_file $out_dir/check_flow.antenna.rpt} violations]
set findings [captured_lines [utl::teeStringEnd]]
if {$status != 0} {
  item antenna:nets 0 "check_antennas stopped: $violations [sample $findings]"
} else {
  item antenna:nets [expr {$violations == 0}] "antenna violations: $violations, see [file tail $out_dir]/check_flow.antenna.rpt"
}

# extraction of the routed wires
utl::teeStringBegin
set status [catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]
set findings [captured_lines [utl::teeStringEnd]]
item parasitics:extraction [expr {$status == 0}] \
  "extract_parasitics: [expr {$status ? "stopped ($message) [sample [lsearch -all -inline -glob $findings {*WARNING*}]]" : "clean"}]"

# slack from the sessions of each mode and corner
foreach mode [env_or CHECK_MODES "func shift"] {
  foreach corner [env_or CORNERS "slow fast"] {
    set file $out_dir/check_flow_${mode}_$corner.results
    if {![file exists $file] || [file mtime $file] < [file mtime $database]} {
      item slack:$mode/$corner 0 "no results of the timing session on this database, see check_flow_${mode}_$corner.log"
      continue
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {[lindex $line 0] eq "note"} {
        puts "note  $level: [lindex $line 1]"
      } else {
        item {*}[lrange $line 1 end]
      }
    }
    close $in
  }
}

# rows of the checks above under which nothing fails here
set judged {sdc constrained placement macros grid routing antenna parasitics slack}
foreach row $pending {
  lassign [split $row :] name check
  if {[string match $name $level] && $check in $judged && ![dict exists $used_rows $row]} {
    puts "note  pending row $row: nothing fails under it here"
  }
}

puts "flow check of $level: $failures failed, $open_items pending"
exit [expr {$failures > 0}]
