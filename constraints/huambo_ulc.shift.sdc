# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]

# shift mode
# Scan enable and test mode are held high while the chains shift, so the
# test clock muxes pass clk_core to the divided domains.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The resets are held released while the chains shift, and are pulsed
# only between shifts, so no reset path is timed against the scan clocks.
set_case_analysis 1 [get_ports {rst_n presetn}]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# ports
# Every port outside APB is on clk_core in this mode, and the tester is
# given a quarter of the shift cycle on each of them.
set tester_share 10.0
set core_inputs [get_ports {west* rpt_ready div_sync}]
set_input_delay {*}$core_edge -max $tester_share $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {east_* rpt_data rpt_valid}]
set_output_delay {*}$core_edge -max $tester_share $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set apb_inputs [get_ports -filter {direction == input} apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_input_delay {*}$apb_edge -max $tester_share $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max $tester_share $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains
# Chains 0 to 15 shift on clk_core, 16 and 17 on pclk.
foreach {first last edge} [list 0 15 $core_edge 16 17 $apb_edge] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs scan_in[$chain]
        lappend chain_outputs scan_out[$chain]
    }
    set_input_delay {*}$edge -max $tester_share [get_ports $chain_inputs]
    set_input_delay {*}$edge -min 0 [get_ports $chain_inputs]
    set_output_delay {*}$edge -max $tester_share [get_ports $chain_outputs]
    set_output_delay {*}$edge -min 0 [get_ports $chain_outputs]
}

# asynchronous crossings
# The synchronizers are not on a chain, so their first stages still sample
# the other clock's registers while the chains shift. Those paths are only
# bounded, as in the functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
