# LAYER ADJUSTMENTS
# Metal2 keeps the largest reserve, since crowding it slows detailed routing
# most. Nets that must pass around an SRAM have no vertical track over it,
# and 0.65, 0.5 and 0.15 left them about twice the overflow of these values.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
