# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which is M2. The tree is routed from M4 up, at about 20.
set_wire_rc -clock -layer M5
