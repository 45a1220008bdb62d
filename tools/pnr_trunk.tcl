# the router keeps the partitions' clock trunks on the thick upper layers
set_net_routing -layers Metal5-TopMetal1 [get_nets $::trunk_nets]
