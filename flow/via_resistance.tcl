# Via resistance

# Give the vias the kit's resistance per cut (the technology LEF's RESISTANCE),
# which sign-off extracts with. setRC.tcl sets a tenth of it, and the routed
# partition then read 4.4 times less net resistance than sign-off. The values
# are in the Liberty's unit, kilohm.
set_layer_rc -via Via1 -resistance 0.020
set_layer_rc -via Via2 -resistance 0.020
set_layer_rc -via Via3 -resistance 0.020
set_layer_rc -via Via4 -resistance 0.020
set_layer_rc -via TopVia1 -resistance 0.004
set_layer_rc -via TopVia2 -resistance 0.0022
