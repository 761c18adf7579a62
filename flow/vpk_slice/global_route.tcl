# M6 holds no pins, only the tracks that cross the data stacks and their vias
# down to M5, so it keeps back less for pin access than the stock 25%
set_global_routing_layer_adjustment M6 0.10
