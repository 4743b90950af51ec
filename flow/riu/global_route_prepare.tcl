# ROUTING CAPACITY
# The spine's mouths below the channels are the tightest places: wires from the hub come down
# on M7 and through the channels, and turn onto the horizontal layers there, and the mouth of
# the middle channel also has the sensor's M1 to M5 blockage under it. The platform keeps a
# quarter of every layer back for detailed routing; these layers keep less, so that global
# routing spreads the wires without overflow. Detailed routing of the top took under a minute
# at the earlier settings, so it has time to spare.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
