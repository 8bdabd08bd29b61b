# Routing of a metal-only ECO's nets alone

# Keep nets to a range of routing layers, or drop that again
proc keep_nets_to_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
proc free_net_layers {nets} {
    set_net_routing -reset $nets
}

# Route the given nets first and without timing, on the level's layers
# Routed without timing they keep to their guides' layers; with timing the
# router joined new branches to kept wires above them. Antennas are cured by
# metal bridges alone, since a diode would be a new cell.
proc route_nets_first {nets report bottom top} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top \
        -first_nets $nets -no_timing -bridge_antennas -verbose 1
}

# Check the whole layout's routing against the rules, and route nothing
proc check_routing_rules {report} {
    detailed_route -check_only -output_drc $report -verbose 1
}
