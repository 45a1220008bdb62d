# ratio paths
# The partition's three clocks reach it by separate branches of the top's
# trees, so this variant asks every path between two of them for 0.15 ns of
# hold margin instead of 0.05 ns.
foreach from {clk_core clk_half clk_quarter} {
  foreach to {clk_core clk_half clk_quarter} {
    if {$from ne $to} {
      set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
