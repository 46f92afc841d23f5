# Routing layers of given nets: set_net_routing of laypnr
lassign $::hook_args layer_range nets
set_net_routing -layers $layer_range [get_nets $nets]
