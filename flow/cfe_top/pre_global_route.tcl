# Top before global routing: layer adjustments by what each layer carries in the strip

# The platform takes a quarter off every layer for detailed routing's
# losses, which come mostly from pin access on M2 and M3 and from the pins
# on M5. In the strip M4 and M6 carry the long east-west buses and M7 only
# crosses the row, so they keep more of their tracks. The placer never sees
# these values, so placement density is unchanged.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 $::env(UPPER_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment M7 $::env(UPPER_LAYER_ADJUSTMENT)
