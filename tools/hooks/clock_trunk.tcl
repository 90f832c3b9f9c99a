# laypnr's set_net_routing holds every trunk net to the trunk layers, those that end on clock gates too
set_net_routing -layers [join $trunk_layers -] [lmap net $trunk_nets { $net getName }]
