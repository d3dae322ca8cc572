# LAYER ADJUSTMENT
# The platform holds back a quarter of every layer for the detailed router. The top's channels carry
# long buses between partition pins with few cell pins beside them, so above M2 a smaller reserve is
# kept. M2 keeps the platform's value for the rails and cell pins. The settings are read at the
# floorplan and kept in the database, so they reach placement and every later routing stage. Before global
# routing, M5 and M7 are lowered to 0.05 (flow/gla_top/grt_prepare.tcl).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
