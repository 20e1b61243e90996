# Layer adjustments for global route
#
# The floorplan set the platform's 0.25 on every layer. Detailed route of
# run flow-4 failed at M2 pin access, so global route keeps more of M2 and
# some of M3 free for it, and takes the long wires up to M4 and above.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
