# Run 2 filled M2 to M4 to 45-50% and left M7 at 12%, and nine tenths of its detailed-routing
# markers lay on M2 to M4 among dense pins. Global routing keeps more of the low layers free so that
# long connections climb, while M6, the only horizontal layer over the row buffers, keeps more of
# its tracks than the platform's 0.25.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Hold was repaired after the tree. Its incremental repair on global routes took about a second an
# endpoint over 4,743 endpoints, so this stage repairs slew and setup only.
set ::env(HOLD_SLACK_MARGIN) -1000
