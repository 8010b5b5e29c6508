# M6 is the only horizontal layer over the row buffers, where the write data and the traffic
# between the west columns and the channels cross, so it keeps more of its tracks for global
# routing than the platform's 0.25. Raising the adjustments of M2 to M4 (0.40, 0.35, 0.30 and
# 0.55, 0.45, 0.35) left overflow after 30 extra iterations in the lane slices, so they stay at 0.25.
set_global_routing_layer_adjustment M6 0.10

# Hold was repaired after the tree. Its incremental repair on global routes took about a second an
# endpoint over 4,743 endpoints, so this stage repairs slew and setup only.
set ::env(HOLD_SLACK_MARGIN) -1000
