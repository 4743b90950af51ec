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

# WIRE MODEL
# Repair after global routing times wires by the platform's layer figures. On the routed top, the
# M7 wires over the slices run between many others and extract at about 0.27 fF a um against the
# platform's 0.147, so 200 um hub-to-spine wires left the repair within its slew margin and came
# out near 0.3 ns once extracted. M7 is given the extracted capacitance, so that repair puts a
# repeater in the channel beside the slice.
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.7E-01
