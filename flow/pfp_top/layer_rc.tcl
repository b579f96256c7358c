# UPPER LAYERS
# The extraction rules give M8 and M9 8.4e-3 and 8.9e-3 ohm a square.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
