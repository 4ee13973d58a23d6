# Global-route capacity

# Derate crowded lower layers more, to keep detailed routing short
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if { $highest > [[$tech findLayer TopMetal1] getRoutingLevel] } {
  error "fastroute: MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above TopMetal1, which is the highest signal layer"
}
foreach {layer adjustment} $adjustments {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if { $level >= $lowest && $level <= $highest } {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
