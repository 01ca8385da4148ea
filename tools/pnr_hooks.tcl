# Place-and-route hooks

# Keep nets on a range of routing layers. laypnr's set_net_routing holds both routers and the repairs
# to it, and lets only the ways into pins leave the range.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Bound a clock tree's skew. laypnr's tree builder otherwise spends up to a tenth of the period on
# skew that it finds useful.
proc clock_tree_limits {max_skew} {
    return [list -max_skew $max_skew]
}

# Route nets ahead of the rest and keep them to their guides' layers. laypnr's detailed_route -first_nets
# does both only in a route without timing (-no_timing); with timing it lets slack choose their layers.
proc route_first_options {nets} {
    return [list -first_nets $nets -no_timing]
}
