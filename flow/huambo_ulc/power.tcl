add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# TopMetal2 carries the supply over the whole die and is the top's pin layer
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(STRAP_PITCH) -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $::env(STRAP_PITCH) -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 pins join the TopMetal2 straps that cross them
define_pdn_grid -name partitions -macro -cells {ulc_remote}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
