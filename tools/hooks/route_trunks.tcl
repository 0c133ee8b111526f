# Clock trunks on their own layers, through the router's per-net layer setting
set_net_routing -layers [join $yield_trunk_layers -] [get_nets $trunk_nets]

# The router cures antenna violations with metal bridges alone. A diode that it placed at the
# end of the route could land against a padded scan flop (run r13).
set router_options {-bridge_antennas}
