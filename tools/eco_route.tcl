# Routes what the patch changed on the routed design: the router places the cells that changed, reroutes the nets
# whose pins changed, globally and then in detail, and extracts again.
proc ::route_changed_nets {} {
    return [follow_edits -detailed]
}
