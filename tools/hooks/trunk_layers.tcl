# laypnr holds the clock trunk nets to their layers through global and detailed routing.
set_net_routing -layers $clock_trunk_layers [get_nets $trunk_nets]
