# Clock nets on M4 and above

# The tree's nets are kept off M2 and M3, whose wires have about twice the
# resistance of M4 and M5, so that the edges at the register clock pins stay
# within sign-off's 60 ps of slew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
