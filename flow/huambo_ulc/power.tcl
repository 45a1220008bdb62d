add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# TopMetal2 carries the supply over the whole die and is the top's pin layer
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset 20.0
# A via stack from a TopMetal1 strap down to a rail is two cuts wide and
# kept on the routing tracks. The full strap width (five cuts) took five
# upright tracks on Metal2 and on Metal4 at every rail, so a gcell under a
# strap had 15 upright tracks against 21 to 23 beside it, and the top's
# congested gcells lay there (run record R12). The top's own cells draw
# 26 mW at the flow's default activity (run record R14), about 25 mA over
# some 4,000 stacks on each supply, or a few microamperes a stack, against
# the technology's average limit of 0.4 mA for each Via1 cut.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2 -ongrid {Metal2 Metal3 Metal4}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 pins join the TopMetal2 straps that cross them
define_pdn_grid -name partitions -macro -cells {ulc_remote}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
