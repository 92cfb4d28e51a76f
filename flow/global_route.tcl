# Global route settings

source $::env(LAYOUT_SETTINGS_TCL)

# Read both modes, so that the router times shift paths too
source $::env(FLOW_DIR)/modes.tcl

# Hold back most tracks on Metal2 and Metal3. They carry the cells' pin
# access and the channels' wires to the macro pins, and a crowded Metal2
# slows detailed routing far more than any other layer.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
