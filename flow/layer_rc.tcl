# WIRE CAPACITANCE
# The platform's correlation values times 1.19. Over the nets of the first
# routed run above 50 fF, the sign-off extraction gave 1.19 times the wire
# capacitance that placement estimated (runs/rc_calibration.rst), and the
# capacitance limits of the port buffers and SRAM outputs were missed by that
# much. Metal1 keeps the platform's near-zero value.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1.19E-10
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 2.01254E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.17570E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.98080E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.02034E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.05956E-04

# CLOCK WIRES
# Clock nets are routed on Metal3 to Metal5 (route_layers.tcl), so they are
# estimated at the mean of those three layers above, not at the platform's
# value, which is that of Metal2. The tree's padding and the SRAM advance are
# judged on this estimate.
set_wire_rc -clock -resistance 9.5292E-04 -capacitance 1.72561E-04

# CUT RESISTANCE
# Per cut, as the sign-off extraction takes them, in kilohms
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
