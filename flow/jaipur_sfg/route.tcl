# Global routing layer capacity
# The first detailed route left most of its markers on M2 and M3 beside the
# SRAM pin edges while M6 and M7 carried almost nothing, so the global router
# is made to take longer nets up and leave the lower layers to pin access.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
