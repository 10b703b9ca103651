# Routes what the patch changed on the routed design: the router places the cells that changed, reroutes the nets
# whose pins changed, globally and then in detail, and extracts again.
proc ::route_changed_nets {} {
    return [follow_edits -detailed]
}

# Keeps the given nets to Metal4 and Metal5 in the routes that follow.
proc ::keep_to_upper_layers {nets} {
    set_net_routing -layers Metal4-Metal5 [get_nets [lmap net $nets { $net getName }]]
}
