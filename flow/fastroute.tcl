# Global routing resources

# Derate Metal2 and Metal3 most, where the cell pins and the SRAM pin
# escapes crowd, so that detailed routing finds room there. In run r04,
# 0.65 on Metal2 left too few vertical tracks over the packed centre of the
# block (40,016 of overflow after five extra iterations).
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
