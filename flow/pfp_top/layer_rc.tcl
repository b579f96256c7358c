# SIGNAL LAYERS
# Capacitance is fitted to sign-off's extraction of the routed top and set
# 5% above it. The vertical layers carry the spine, whose coupling puts M5
# and M7 27% and 52% above the platform's figures. Resistance stays at the
# platform's, which is up to 23% above the extraction.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.59e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.88e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.50e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 2.19e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.48e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 2.24e-01

# PLACEMENT ESTIMATE
# Capacitance is the layers' above, averaged over the routed top's signal
# and clock wire lengths. Resistance is the platform's.
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.91e-01
set_wire_rc -clock -resistance 5.13971e-02 -capacitance 1.60e-01

# VIAS
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
set_layer_rc -via V7 -resistance 8.20e-03
set_layer_rc -via V8 -resistance 6.30e-03

# UPPER LAYERS
# The extraction rules give M8 and M9 8.4e-3 and 8.9e-3 ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
