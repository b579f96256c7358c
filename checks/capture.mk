# CAPTURE SIMULATION
# Random loads with the real stagger, one scan clock pulsed alone, and the
# unload, on the routed netlists. The top's two runs test clk_scan0 and
# clk_scan1, and clk_scan2 and clk_scan3, side by side on one thread each,
# in about as long as the shift simulation.
CAPTURE_ROUTED = CAPTURE_TILE_DATABASE=$(TILE_RESULTS)/6_final.odb CAPTURE_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  CAPTURE_TILE_NETLIST=$(TILE_RESULTS)/6_final.v \
  CAPTURE_TOP_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb CAPTURE_TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
  CAPTURE_TOP_NETLIST=$(TOP_FINAL_RESULTS)/6_final.v

.PHONY: capture-tile capture-top
capture-tile: tile-final chains
	$(CAPTURE_ROUTED) tests/capture/run.sh tile

capture-top: tile-final top-final chains
	$(CAPTURE_ROUTED) tests/capture/run.sh top

# PHASE-BOUNDARY HOLD
# Read from the top's whole sign-off run, so this follows signoff-top.
PHASE_HOLD_TIMING ?= build/signoff/pfp_top/timing/shift

.PHONY: phase-hold
phase-hold:
	HOLD_TIMING=$(PHASE_HOLD_TIMING) HOLD_CHAINS=scan/pfp_top_chains.txt tclsh checks/phase_hold.tcl
