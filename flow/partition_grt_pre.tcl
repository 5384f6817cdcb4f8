# Partition global route settings

# Derate M2 to 0.7 of its tracks. At the stock 0.25 the guides held 75% more
# M2 than the router then drew there, and 25% less M4, so the guides' layer
# split was not the drawn one and each net's estimate took the wrong layer's
# values. A global route of release run 6's tree at 0.7 put 29% more M2 on the
# guides than drawn and 30% more M4, the same excess as the other horizontal
# layers' from the gcells' grain, with no overflow.
set_global_routing_layer_adjustment M2 0.7
