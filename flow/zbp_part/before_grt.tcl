# Partition global routing after the tree

# Set the routing layers of the floorplan again
# Placement stored those of the settings.
source $::env(FASTROUTE_TCL)

# Reserve less of Metal4 and none of Metal5
# Both are a fifth used or less. Metal5 is the only layer that crosses the
# SRAM strips, and its grid straps leave one to eight tracks a routing cell
# at their south ends. With 15% of Metal4 and Metal5 reserved the global
# router left two overflows there, with 10% 15, and with 5% of Metal5 10
# (run r6).
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.0
