# ROUTING CAPACITY
# The spine's mouths below the channels are the tightest places: wires from the hub come down
# on M7 and through the channels, and turn onto the horizontal layers there. The platform keeps
# a quarter of every layer back for detailed routing; M4 to M7 keep less, so that global
# routing spreads these wires without overflow
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15
