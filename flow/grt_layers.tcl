# Most of detailed routing's first-pass markers were on M2 and M3, where the cells' pins are reached,
# so global routing leaves more of those two layers free.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
