# The platform estimates clock wires at 51 ohm/um, well above the M5 that the clock trunks take.
set_wire_rc -clock -layer M5
