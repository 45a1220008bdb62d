set ::env(VIEWS_ONLY) 1
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# the routed top, or a netlist given in RESET_VIEW_NETLIST
if {[info exists ::env(RESET_VIEW_NETLIST)]} {
  read_verilog $::env(RESET_VIEW_NETLIST)
  link_design $::env(LEVEL)
  puts "netlist: $::env(RESET_VIEW_NETLIST)"
} else {
  read_db $::env(LEVEL_DIR)/finish.odb
  puts "netlist: $::env(LEVEL_DIR)/finish.odb"
}
set block [ord::get_db_block]

# The pclk view of the datapath reset falls whenever rst_n does. Its only
# reader must be the first stage of its synchronizer, which the crossing
# check cannot judge, since both sit in pclk.
set view_name {u_crg.u_datapath_view.u_bypass}
set first_stage {u_crg.u_datapath_sync.stage[0]}
set view [$block findInst $view_name]
if {$view eq "NULL"} {
  puts "FAIL no instance $view_name"
  exit 1
}
set view_net [[$view findITerm X] getNet]
if {$view_net eq "NULL"} {
  puts "FAIL $view_name/X drives no net"
  exit 1
}

# loads, through buffers and delay cells
set loads {}
set nets [list $view_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      continue
    }
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

set status pass
foreach load $loads {
  set plain [string map {\\ {}} $load]
  if {[string first $first_stage $plain] == 0 && [string match */D $plain]} {
    puts "load $load: synchronizer"
  } else {
    puts "load $load: not a synchronizer stage"
    set status FAIL
  }
}
if {[llength $loads] != 1} {
  set status FAIL
}
puts "reset view: $status, [llength $loads] loads of $view_name/X"
exit [expr {$status eq "pass" ? 0 : 1}]
