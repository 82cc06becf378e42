# per-net routing layers in the router's own command, which the routers and repairs keep to and
# which buffers added later take over; nets are given by name
proc route_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers {*}$nets
  }
}
