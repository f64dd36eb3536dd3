# Placement spreads for a 25% reserve on M2 and M3, and the global router is
# then given 20% there. At 25% one edge in the channel west of the second
# presence macro stayed a track over after every rip-up round.
set_global_routing_layer_adjustment M2-M3 0.2
