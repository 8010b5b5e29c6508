# M6 is the only horizontal layer over the row buffers, where the write data and the traffic
# between the west columns and the channels cross, so it keeps more of its tracks for global
# routing than the platform's 0.25
set_global_routing_layer_adjustment M6 0.10
