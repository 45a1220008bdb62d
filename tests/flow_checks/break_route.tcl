read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]

# opcodes of the wire decoder that a detailed route uses
set opcode_names {0 path 4 point 5 point_ext 6 via 7 tech_via 8 rect 11 rule 12 end}

# A wire as a list of paths, each a list of steps. A wire with junctions,
# shorts, virtual wires or pin marks gives an empty list.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set opcode [$decoder next]
    if {![dict exists $::opcode_names $opcode]} {
      return {}
    }
    switch [dict get $::opcode_names $opcode] {
      path {
        if {[llength $path]} {
          lappend paths $path
        }
        set path [list [list path [$decoder getLayer] [$decoder getWireType]]]
      }
      point { lappend path [list point {*}[$decoder getPoint]] }
      point_ext { lappend path [list point {*}[$decoder getPoint_ext]] }
      via { lappend path [list via [$decoder getVia]] }
      tech_via { lappend path [list tech_via [$decoder getTechVia]] }
      rect { lappend path [list rect {*}[$decoder getRect]] }
      rule { lappend path [list rule [$decoder getRule]] }
      end {
        if {[llength $path]} {
          lappend paths $path
        }
        return $paths
      }
    }
  }
}

proc write_paths {wire paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign [lindex $path 0] - layer type
    set rule [lsearch -inline -index 0 $path rule]
    if {$rule ne ""} {
      $encoder newPath $layer $type [lindex $rule 1]
    } else {
      $encoder newPath $layer $type
    }
    foreach step [lrange $path 1 end] {
      set values [lrange $step 1 end]
      switch [lindex $step 0] {
        point { $encoder addPoint {*}$values }
        via { $encoder addVia {*}$values }
        tech_via { $encoder addTechVia {*}$values }
        rect { $encoder addRect {*}$values }
      }
    }
  }
  $encoder end
}

proc top_level {paths} {
  set top 0
  foreach path $paths {
    set top [expr {max($top, [[lindex $path 0 1] getRoutingLevel])}]
  }
  return $top
}

# length of a path that is one straight segment, else 0
proc segment_length {path} {
  set points [lsearch -all -inline -index 0 $path point]
  if {[llength $path] != 3 || [llength $points] != 2} {
    return 0
  }
  lassign [lindex $points 0] - x0 y0
  lassign [lindex $points 1] - x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# open: the longest segment, of 20 um or more on Metal3 or above, of the
# first two-pin signal net that has one
proc open_net {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [wire_paths [$net getWire]]
    set longest -1
    set length [expr {20 * $::dbu - 1}]
    for {set index 0} {$index < [llength $paths]} {incr index} {
      set path [lindex $paths $index]
      if {[[lindex $path 0 1] getRoutingLevel] >= 3 && [segment_length $path] > $length} {
        set length [segment_length $path]
        set longest $index
      }
    }
    if {$longest < 0} {
      continue
    }
    write_paths [$net getWire] [lreplace $paths $longest $longest]
    set removed [lindex $paths $longest]
    lassign [lindex $removed 1] - x y
    return "opened [$net getName]: its [expr {$length / double($::dbu)}] um [[lindex $removed 0 1] getName] segment from ([expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]) removed, [expr {[llength $paths] - 1}] of [llength $paths] paths kept"
  }
  error "no net to open"
}

# antenna: a Metal2 run from a memory input into the memory and along it,
# over the memory's own blockage, so that it meets no other net. The first
# such input whose net climbs above Metal2 and breaks the antenna rule with
# the run keeps it.
proc load_gate {} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getWire] eq "NULL" || ![[$iterm getMTerm] hasDefaultAntennaModel]} {
        continue
      }
      set paths [wire_paths [$net getWire]]
      if {[top_level $paths] < 3} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set rise [expr {($y < ([$macro yMin] + [$macro yMax]) / 2 ? 1 : -1) * min(120 * $::dbu, [$macro dy] - 10 * $::dbu)}]
      set across [expr {($x < ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1) * 200 * $::dbu}]
      set run [list [list path $::metal2 ROUTED] [list point $x $y] [list point $x [expr {$y + $rise}]] \
        [list point [expr {$x + $across}] [expr {$y + $rise}]]]
      write_paths [$net getWire] [linsert $paths end $run]
      if {[ant::check_net_violation [$net getName]]} {
        return "run of [expr {(abs($rise) + abs($across)) / double($::dbu)}] um on Metal2 from ([expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]) into [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
      write_paths [$net getWire] $paths
    }
  }
  error "no memory input breaks the antenna rule with the run"
}

switch $::env(CASE) {
  open { puts [open_net] }
  antenna { puts [load_gate] }
  default { error "unknown case $::env(CASE)" }
}
write_db $::env(OUTPUT)
