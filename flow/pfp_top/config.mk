export TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT := $(abspath $(TOP_FLOW)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pfp_top
export DESIGN_NICKNAME = pfp_top

# The tile is a hardened macro here, known by its abstract alone.
export VERILOG_FILES = $(filter-out %/pfp_tile.v,$(wildcard $(PROJECT)/rtl/*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export TOP_CONSTRAINTS = $(PROJECT)/constraints/pfp_top
export SDC_FILE = $(TOP_CONSTRAINTS)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# MACROS
export TILE_VIEWS ?= $(PROJECT)/build/pfp_top/tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(TILE_VIEWS)/pfp_tile.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/pfp_tile_slow.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(TILE_VIEWS)/pfp_tile.gds

# CORNERS
# LVT comes first, as in the tile, so flops, clock buffers, ties and fill
# are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/pfp_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/pfp_tile_fast.lib

# SYNTHESIS
# The four taps are kept as modules of their own. Flat, synthesis merged
# their equal control registers into one set that drove all eight tiles
# across the die and missed setup by 72 ps at the south pair. The clock
# muxes are kept too, since flat synthesis merged pair 0's mux into the top
# core clock's, and pair 0's tiles then could not be balanced on their own.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = pfp_tap pfp_clock_mux
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# FLOORPLAN
# The spine carries about 850 trunk signals: the 512 row bits to the four
# taps, 256 readout bits back to the head, pair control and the 64 tile
# chain ends. M5 and M7 give 1 / 0.048 + 1 / 0.064 = 36.5 vertical tracks
# per um. The straps take about 10% of them and the router uses about 70%
# of the rest, which leaves 23 tracks per um, so the trunk needs 37 um. We
# plan 42 um to keep 15% in hand.
export TOP_SPINE_WIDTH = 42
export TOP_TILE_GAP = 4
export TOP_BANK_CHANNEL = 10
export TOP_HEAD_GAP = 4
export TOP_NORTH_BAND = 40
export TOP_SOUTH_BAND = 6
export TOP_SIDE_MARGIN = 3
export TOP_CORE_MARGIN = 1.08

export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10

# PLACEMENT
# Routability-driven placement is off. Its estimate counts the tiles as
# blocked to M6 and the banks to M4, finds about 30% of the die overflowing
# whatever the placement, and still had not converged after 20 minutes. The
# congestion is judged by a global route after placement instead.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAIN_BITS = 32 33 34 35 36 37 38
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/connect_supplies.tcl

# BACK END
# Settings from the clock tree on sit in a file of their own, so that a change
# there does not start synthesis again.
include $(TOP_FLOW)/back_end.mk
