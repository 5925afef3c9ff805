# reserve of the routing layers for global routing
# The spine carries every east-west top wire on M2, M4 and M6, so every layer gives up less of its
# tracks than the platform's 0.25. M2 keeps 10% for the cells' pin access. M4 and M6 carry no pins and
# keep none: with 0.1 the crossbar at the middle of the spine still overflowed by a track on some of
# their edges.
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# settings of the router itself, kept with the tools
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}
