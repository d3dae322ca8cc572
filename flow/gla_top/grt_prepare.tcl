# BEFORE GLOBAL ROUTING
# Only the gate is opened to M7 for the global router (flow/grt_blocks.tcl). Nets that repair and the clock
# tree stage made across the gate since placement get their detour too, the buffers are legalized, and no
# net may be left crossing it (flow/gla_top/detour.tcl).
source [file join $::env(PROJECT) flow grt_blocks.tcl]
source [file join [file dirname [info script]] detour.tcl]
detour_release
if { [detour_gate_crossings route 0] > 0 } {
  detailed_placement
  check_placement -verbose
}
detour_check

# UPPER VERTICAL LAYERS
# The column channels beside the gate are under 12 um wide, and each carries the lane results that cross
# from one merge half to the other besides its own traffic: about 450 wires pass the east channel's middle
# on M3, M5 and M7 (runs, gla_top_detour). With the floorplan's 15% reserve on every layer above M2, global
# routing ended with 1,256 overflow after 15 extra iterations, 1,194 of it on M5 and M7 in the channels.
# No standard cell has a pin on M5 or M7, and the partitions' pins are on the horizontal layers, so the
# reserve that the detailed router needs for pin access is kept on M2 to M4 and M6 and cut to 5% on M5 and
# M7. A global route with that setting ended with no overflow after 14 extra iterations.
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M7 0.05
