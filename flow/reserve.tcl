# ROUTING RESOURCES
# The platform reserves a quarter of every layer. At that, the hold buffers
# around the lane's head cache overflowed M2 to M4. A tenth routed globally
# but left the detailed router at 2,700 markers after three passes, so 15% is
# kept. The global route stage and the ECO's guide sessions apply it alike.
proc apply_routing_reserve {} {
  global signal_layers
  set_global_routing_layer_adjustment $signal_layers 0.15
}
