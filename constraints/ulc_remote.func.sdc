# clocks
# The top drives all three ports from one tree, and the divided clocks rise
# on the clk_core edge that starts their cycle, so all three start at 0.
create_clock -name clk_core -period 7.692 [get_ports clk_core]
create_clock -name clk_half -period 15.384 [get_ports clk_half]
create_clock -name clk_quarter -period 30.768 [get_ports clk_quarter]

set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -setup 0.46 [get_clocks clk_half]
set_clock_uncertainty -setup 0.92 [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# Scan enable and test mode are tied low in functional operation, so the
# shift paths are left to the shift mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
# An abstract is written with abstract_views set, because a driving cell on
# the clock ports would be counted into every arc of the view.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set half_edge [at_mean_arrival clk_half]
set quarter_edge [at_mean_arrival clk_quarter]

# west edge
# The top's west pins (6.9 ns) reach these ports through buffers alone,
# which are given 0.6 ns.
set west_inputs [get_ports {west_bin0 west_bin1 west_valid west_tag}]
set_input_delay {*}$half_edge -max 7.5 $west_inputs
set_input_delay {*}$half_edge -min 0 $west_inputs

# east edge, clk_core
# Every east port is one core cycle from register to register across the
# boundary. The top keeps 3.0 ns of it for its column's wires, buffers and
# setup, and the partition keeps the rest.
set top_share 3.0
set core_inputs [get_ports {cmb_rd_valid cmb_rd_addr cmb_opened cmb_open_tag cfg_* rst_core_n}]
set_input_delay {*}$core_edge -max $top_share $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {cmb_bin0 cmb_bin1 blk_*}]
set_output_delay {*}$core_edge -max $top_share $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# east edge, divided clocks
# A divided-clock port can meet a clk_core register in the top, whose edge
# is one core cycle away, so its delay is counted from the last core edge
# of its own cycle and the partition keeps the same share as above.
set half_delay [expr {15.384 - 7.692 + $top_share}]
set quarter_delay [expr {30.768 - 7.692 + $top_share}]
set half_inputs [get_ports rst_half_n]
set_input_delay {*}$half_edge -max $half_delay $half_inputs
set_input_delay {*}$half_edge -min 0 $half_inputs
set half_outputs [get_ports sts_blk_drop]
set_output_delay {*}$half_edge -max $half_delay $half_outputs
set_output_delay {*}$half_edge -min 0 $half_outputs
set quarter_inputs [get_ports {rst_quarter_n rpt_ready}]
set_input_delay {*}$quarter_edge -max $quarter_delay $quarter_inputs
set_input_delay {*}$quarter_edge -min 0 $quarter_inputs
set quarter_outputs [get_ports {occ_* rpt_data rpt_valid sts_rpt_drop}]
set_output_delay {*}$quarter_edge -max $quarter_delay $quarter_outputs
set_output_delay {*}$quarter_edge -min 0 $quarter_outputs

# scan chains
# Chains 0 to 11 run on clk_core, 12 to 14 on clk_half and 15 on
# clk_quarter, with the budgets of their clock's east ports.
foreach {first last edge delay} [list 0 11 $core_edge $top_share 12 14 $half_edge $half_delay 15 15 $quarter_edge $quarter_delay] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs scan_in[$chain]
        lappend chain_outputs scan_out[$chain]
    }
    set_input_delay {*}$edge -max $delay [get_ports $chain_inputs]
    set_input_delay {*}$edge -min 0 [get_ports $chain_inputs]
    set_output_delay {*}$edge -max $delay [get_ports $chain_outputs]
    set_output_delay {*}$edge -min 0 [get_ports $chain_outputs]
}
