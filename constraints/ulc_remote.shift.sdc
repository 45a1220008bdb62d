# clocks
# In shift mode the top passes clk_core to all three ports at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_half -period 40.0 [get_ports clk_half]
create_clock -name clk_quarter -period 40.0 [get_ports clk_quarter]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# shift mode
# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The resets are held released while the chains shift and are pulsed only
# between shifts, so no reset path is timed against the scan clocks.
set_case_analysis 1 [get_ports {rst_core_n rst_half_n rst_quarter_n}]

# drivers and loads
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set half_edge [at_mean_arrival clk_half]
set quarter_edge [at_mean_arrival clk_quarter]

# ports
# Each port keeps its functional clock, and the top is given a quarter of
# the shift cycle on every one of them.
set top_share 10.0
set core_inputs [get_ports {cmb_rd_valid cmb_rd_addr cmb_opened cmb_open_tag cfg_*}]
set_input_delay {*}$core_edge -max $top_share $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {cmb_bin0 cmb_bin1 blk_*}]
set_output_delay {*}$core_edge -max $top_share $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set half_inputs [get_ports {west_bin0 west_bin1 west_valid west_tag}]
set_input_delay {*}$half_edge -max $top_share $half_inputs
set_input_delay {*}$half_edge -min 0 $half_inputs
set half_outputs [get_ports sts_blk_drop]
set_output_delay {*}$half_edge -max $top_share $half_outputs
set_output_delay {*}$half_edge -min 0 $half_outputs
set quarter_inputs [get_ports rpt_ready]
set_input_delay {*}$quarter_edge -max $top_share $quarter_inputs
set_input_delay {*}$quarter_edge -min 0 $quarter_inputs
set quarter_outputs [get_ports {occ_* rpt_data rpt_valid sts_rpt_drop}]
set_output_delay {*}$quarter_edge -max $top_share $quarter_outputs
set_output_delay {*}$quarter_edge -min 0 $quarter_outputs

# scan chains
foreach {first last edge} [list 0 11 $core_edge 12 14 $half_edge 15 15 $quarter_edge] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs scan_in[$chain]
        lappend chain_outputs scan_out[$chain]
    }
    set_input_delay {*}$edge -max $top_share [get_ports $chain_inputs]
    set_input_delay {*}$edge -min 0 [get_ports $chain_inputs]
    set_output_delay {*}$edge -max $top_share [get_ports $chain_outputs]
    set_output_delay {*}$edge -min 0 [get_ports $chain_outputs]
}
