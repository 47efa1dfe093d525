# Before global routing

# Layer capacities for the global router
# The platform reserves a quarter of every layer. Run r08 then left M2 at 42% and M3 at 34% of their capacity but
# M5 to M7 at 1 to 12%, and the detailed router's first pass ended with 57,328 violations, 40,000 of them on M2
# (end-of-line keep-out, spacing and shorts between the cell pins). Reserving more of M2 to M4 sends the longer
# nets to M5 to M7, which had room to spare.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
