lassign $argv level out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count 8

# libraries at the slow corner, cells first since they set the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# The top takes the partition as a black box, timed by the partition's own
# slow view once its flow has written one.
set boxes {}
if {$level eq "huambo_ulc"} {
    lappend boxes -blackbox ulc_remote
    if {[info exists env(PARTITION_LIB)] && [file exists $env(PARTITION_LIB)]} {
        read_liberty $env(PARTITION_LIB)
        puts "partition timed by $env(PARTITION_LIB)"
    } else {
        puts "partition has no view yet and is timed by the black-box guesses"
    }
}

# Clock gates, hold buffers and tri-state drivers are never inferred, and the
# flow swaps in scan flops itself.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}

# Registers keep their names and values as written, constant and equal ones
# included, so that the netlist can be proved against the RTL bit by bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A run by unit keeps each module's cells apart, for the size table.
if {[info exists env(SYNTH_BY_UNIT)] && $env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}

read_rtl -top $level {*}$boxes $sources

# The wrappers' clock gates stay, also those whose enable is tied high.
set clock_gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_results > $out/$level.results.txt
report_cell_usage > $out/$level.cells.txt
report_checks -path_count 20 -format end > $out/$level.paths.txt
write_netlist $out/$level.v
file copy -force $sdc $out/$level.sdc

# counts
set buffers 0
set ties 0
set registers 0
set macros 0
set cells [get_cells *]
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[get_property $cell is_macro] || $master eq "ulc_remote"} {
        incr macros
    }
    if {[string match sg13g2_*df* $master]} {
        incr registers
    }
}
set counts [open $out/$level.counts w]
puts $counts "cells [llength $cells]"
puts $counts "logic_cells [expr {[llength $cells] - $buffers - $ties - $macros}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "registers $registers"
puts $counts "macros $macros"
close $counts
puts "counts in $out/$level.counts"
