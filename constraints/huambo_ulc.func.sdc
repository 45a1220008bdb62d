# clocks
create_clock -name clk_core -period 7.692 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]

# functional mode
# Scan enable and test mode are tied low in functional operation, which
# also sets the test clock muxes to the dividers.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# divided clocks
# Each divider is a clk_core flip-flop whose output passes a test clock mux.
# The clocks are defined on the mux outputs, where the tree builder can
# start a tree, and their latency is traced through the divider flip-flops.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_crg.u_half_mux.u_cell/X]
create_generated_clock -name clk_quarter -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_crg.u_quarter_mux.u_cell/X]

set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -setup 0.46 [get_clocks clk_half]
set_clock_uncertainty -setup 0.92 [get_clocks clk_quarter]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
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
set half_edge [at_mean_arrival clk_half]
set quarter_edge [at_mean_arrival clk_quarter]
set apb_edge [at_mean_arrival pclk]

# west and east ports, clk_half
set_input_delay {*}$half_edge -max 6.9 [get_ports west*]
set_input_delay {*}$half_edge -min 0 [get_ports west*]
set_output_delay {*}$half_edge -max 7.7 [get_ports east_*]
set_output_delay {*}$half_edge -min 0 [get_ports east_*]

# report port, clk_quarter
set_input_delay {*}$quarter_edge -max 12.3 [get_ports rpt_ready]
set_input_delay {*}$quarter_edge -min 0 [get_ports rpt_ready]
set_output_delay {*}$quarter_edge -max 12.3 [get_ports {rpt_data rpt_valid}]
set_output_delay {*}$quarter_edge -min 0 [get_ports {rpt_data rpt_valid}]

# APB, pclk
set apb_inputs [get_ports -filter {direction == input} apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# divider sync, clk_core
set_input_delay {*}$core_edge -max 3.85 [get_ports div_sync]
set_input_delay {*}$core_edge -min 0 [get_ports div_sync]

# scan chains
# Chains 0 to 11 run on clk_core, 12 to 14 on clk_half, 15 on clk_quarter
# and 16 and 17 on pclk. The tester is given 2.0 ns at every scan port.
set tester_share 2.0
foreach {first last edge} [list 0 11 $core_edge 12 14 $half_edge 15 15 $quarter_edge 16 17 $apb_edge] {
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
# The configuration commit crosses from pclk to clk_core as held data behind
# a synchronized request, and counter reads return through a handshake. The
# synchronizers take the timing, so each path is only bounded, and the
# bound keeps the held data settled before the request arrives.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# rst_n and presetn are asserted asynchronously and released through
# synchronizers in each domain, so they are bounded and not held.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
