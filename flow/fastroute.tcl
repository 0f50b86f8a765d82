# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-Metal5

# Derate Metal2 most, since the cells' pins crowd it
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Estimate the global routes with wires scaled to sign-off's extraction, so
# that the repairs after global routing see the slews that sign-off will
source [file join [file dirname [info script]] parasitics.tcl]
set_correlated_wire_rc
