# clock_gates.tcl LIBERTY
# Yosys leaves out the cells whose state is a table, so each integrated clock
# gate is written here from its gating type and the roles of its pins.
set liberty [lindex $argv 0]
set in [open $liberty]
set cells {}
set cell ""
set pin ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {$cell eq ""} {
    continue
  } elseif {[regexp {clock_gating_integrated_cell\s*:\s*"?([a-z_]+)"?} $line -> kind]} {
    dict set cells $cell kind $kind
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
    continue
  } elseif {$pin ne "" && [regexp {(clock_gate_(?:clock|enable|test|out)_pin)\s*:\s*"?true"?} $line -> role]} {
    dict set cells $cell $role $pin
  }
}
close $in

foreach cell [dict keys $cells] {
  set gate [dict get $cells $cell]
  set kind [dict get $gate kind]
  if {$kind ni {latch_posedge latch_posedge_precontrol}} {
    puts stderr "clock_gates.tcl: $cell is a $kind gate, which has no model here"
    exit 1
  }
  set clock [dict get $gate clock_gate_clock_pin]
  set enable [dict get $gate clock_gate_enable_pin]
  set out [dict get $gate clock_gate_out_pin]
  set inputs [list $clock $enable]
  set next $enable
  if {$kind eq "latch_posedge_precontrol"} {
    set test [dict get $gate clock_gate_test_pin]
    lappend inputs $test
    set next "$enable | $test"
  }
  puts "module $cell ([join [concat $out $inputs] {, }]);"
  puts "  output $out;"
  foreach input $inputs {
    puts "  input $input;"
  }
  puts "  reg enabled;"
  puts "  always @($clock or [join [lrange $inputs 1 end] { or }])"
  puts "    if (!$clock)"
  puts "      enabled <= $next;"
  puts "  assign $out = $clock & enabled;"
  puts "endmodule"
}
