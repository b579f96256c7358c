# OWN CHECKS
# The specification's targets that sign-off does not measure, on each
# level's final database. The top's drop check takes each tile's shift power
# from the tile's run. Both levels' shift activity comes from the top's
# shift simulation, which dumps the tiles too.
CHECKS := build/checks
CHECK_LEVELS := pfp_tile pfp_top
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4
CHECK_SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, fakeram_256x128.lib fakeregfile_64x64.lib)

CHECK_RESULTS_pfp_tile := $(TILE_RESULTS)
CHECK_RESULTS_pfp_top := $(TOP_FINAL_RESULTS)
CHECK_PLACED_pfp_tile := $(TILE_RESULTS)
CHECK_PLACED_pfp_top := $(TOP_RESULTS)
CHECK_FAST_LIBS_pfp_top := $(CHECK_SRAM_LIBS) $(CURDIR)/$(TILE_VIEWS)/pfp_tile_fast.lib
CHECK_TYPICAL_LIBS_pfp_top := $(CHECK_SRAM_LIBS)

SHIFT_VCD ?= build/shift/top/shift.vcd
SHIFT_VCD_SCOPES_pfp_tile ?= $(addprefix shift_bench.dut.u_tile,0 1 2 3 4 5 6 7)
SHIFT_VCD_SCOPES_pfp_top ?= shift_bench.dut

.PHONY: own-checks own-checks-layout own-checks-signoff \
  $(foreach level,$(CHECK_LEVELS),slvt-$(level) hold-$(level) shift-ir-$(level))

# The floorplan checks hold the tile's utilization at placement, where the
# core is sized, and the gaps between the tiles. The checks on the layouts
# need only the final databases, so they can run beside the sign-off runs;
# flat timing and the phase-boundary hold read the sign-off runs' results.
own-checks: own-checks-layout own-checks-signoff
own-checks-layout: $(foreach level,$(CHECK_LEVELS),slvt-$(level) hold-$(level) shift-ir-$(level)) \
  tile-check top-check ci-xcheck shift-tile shift-top mutant-proofs capture-tile capture-top
own-checks-signoff: flat-timing phase-hold

# MUTANT PROOFS
# The top's three bench survivors, each shown by a proof to change no port
# under the protocol. About twenty minutes, most of it the tile.
.PHONY: mutant-proofs
mutant-proofs:
	tests/mutants/run.sh $(CURDIR)/build/mutants

$(addprefix slvt-,$(CHECK_LEVELS)): slvt-%: tile-final top-final
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_RESULTS_$*)/6_final.odb \
	  $(CHECK_RUN) -log $(CHECKS)/slvt_share_$*.log checks/slvt_share.tcl

$(addprefix hold-,$(CHECK_LEVELS)): hold-%: tile-final top-final
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_RESULTS_$*)/6_final.odb CHECK_REFERENCE_ODB=$(CHECK_PLACED_$*)/3_place.odb \
	  CHECK_SDC=$(CHECK_RESULTS_$*)/6_final.sdc CHECK_SPEF=$(CHECK_RESULTS_$*)/6_final.spef \
	  CHECK_EXTRA_LIBS='$(CHECK_FAST_LIBS_$*)' \
	  $(CHECK_RUN) -log $(CHECKS)/hold_buffer_area_$*.log checks/hold_buffer_area.tcl

# The top's run reads the tile's shift power, which the tile's run writes.
shift-ir-pfp_top: shift-ir-pfp_tile

$(addprefix shift-ir-,$(CHECK_LEVELS)): shift-ir-%: tile-final top-final shift-top
	mkdir -p $(CHECKS)
	CHECK_ODB=$(CHECK_RESULTS_$*)/6_final.odb CHECK_SDC=constraints/$*/shift.sdc \
	  CHECK_SPEF=$(CHECK_RESULTS_$*)/6_final.spef CHECK_EXTRA_LIBS='$(CHECK_TYPICAL_LIBS_$*)' \
	  CHECK_TILE_POWER=$(CHECKS)/pfp_tile_shift_power.txt CHECK_BUMPS=signoff/pfp_top.bumps.toml \
	  CHECK_OUT=$(CHECKS)/shift_ir/$* SHIFT_VCD='$(SHIFT_VCD)' SHIFT_VCD_SCOPES='$(SHIFT_VCD_SCOPES_$*)' \
	  $(CHECK_RUN) -log $(CHECKS)/shift_ir_$*.log checks/shift_ir.tcl

# CHAIN DESCRIPTIONS
# Committed files, generated from the tile's placed database, where its
# chains are stitched, and from the top's final database, since the top's
# chains are ordered again by clock leaf after its tree is built.
CHAIN_RUN = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4

.PHONY: chains
chains: $(TILE_RESULTS)/3_place.odb $(TOP_FINAL_RESULTS)/6_final.gds
	CHAIN_DATABASE=$(TILE_RESULTS)/3_place.odb CHAIN_DESCRIPTION=scan/pfp_tile_chains.txt CHAIN_CLOCKS=clk \
	  $(CHAIN_RUN) flow/common/chain_description.tcl
	CHAIN_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb CHAIN_DESCRIPTION=scan/pfp_top_chains.txt \
	  CHAIN_TILE_DESCRIPTION=scan/pfp_tile_chains.txt CHAIN_CLOCKS="clk_scan0 clk_scan1 clk_scan2 clk_scan3" \
	  $(CHAIN_RUN) flow/common/chain_description.tcl

# SHIFT SIMULATION
# A flush of random patterns through every chain of the routed netlists,
# with the four scan clocks staggered 2.5 ns apart. The top's run takes about
# an hour and a quarter.
SHIFT_ROUTED = SHIFT_TILE_DATABASE=$(TILE_RESULTS)/6_final.odb SHIFT_TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
  SHIFT_TOP_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb SHIFT_TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef

# The simulation reads the chain descriptions, which are written again
# first, since a top rebuilt from synthesis orders its chains anew.
.PHONY: shift-tile shift-top
shift-tile: tile-final chains
	$(SHIFT_ROUTED) tests/shift/run.sh tile

shift-top: tile-final top-final chains
	$(SHIFT_ROUTED) tests/shift/run.sh top
