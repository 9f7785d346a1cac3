# LAYER ADJUSTMENTS
# The top's wiring lies in the spine and the channels between the slices. After the first
# iteration of detailed routing at 198f114, 11,814 of 20,876 violations sat on M2 (5,319 of them
# end-of-line keep-outs beside cell pins), and the first two iterations took 2 h 27 min on eight
# threads, while M5 carried 5% of the wire and M7 none. The platform gives every layer 0.25. M2
# and M3, where the pins are reached, keep more of their tracks free, and the layers above give
# the global router the room that they lose.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2
