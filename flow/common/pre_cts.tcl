# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is estimated as M5 wire instead.
set_wire_rc -clock -layer M5
