# Repairs of the routed top with the router's own commands. Each routes what
# it changes and extracts again.

proc routed_route_args {} {
    list -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1]
}

# Setup on the router's own extraction. Hold is left to the repair on the sign-off's
# extraction that follows (flow/top_hold.tcl).
proc repair_routed_paths {} {
    repair_routed_timing \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -setup_margin $::setup_margin \
        -skip_hold \
        -route_args [routed_route_args] \
        -more_rounds
}
