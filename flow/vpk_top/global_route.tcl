# M5 to M7 hold no cell pins at the top (M6 carries the slices' supply straps, M5 and M7 the request pins
# at the north edge), so they keep back less for pin access than the stock 25%: with it, the spine column
# beside the first row needed 1,090 crossings where 1,059 were counted, and 471 gcell edges were short.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
