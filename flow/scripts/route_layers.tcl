# ROUTING LAYERS
# M1 carries the rails and the cells' pins. Clock nets above the leaf level keep to the layers a
# level asks for (clock_layers), over the logic's short wires, and the leaf nets route as signals.
if {![info exists clock_layers]} {
  set clock_layers M4-$top_layer
}
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# The first detailed route of the slice spent most of its four hours on M2 end-of-line and
# spacing misses while M5 and M6 carried a tenth of the wire. Lower layers are derated harder
# so that longer nets climb.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$top_layer 0.15
