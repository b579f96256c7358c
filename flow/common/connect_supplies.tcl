# SUPPLY PINS
# Buffers added by placement and scan stitching have open supply pins until
# the grid's global connections are applied again.
global_connect
