TILE_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = pfp_tile
export DESIGN_NICKNAME = pfp_tile

export VERILOG_FILES = $(addprefix $(PROJECT)/rtl/, \
  pfp_tile.v \
  pfp_shot_lane.v \
  pfp_twirl_gen.v \
  pfp_clock_gate.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT)/rtl
export SDC_FILE = $(PROJECT)/constraints/pfp_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# CORNERS
# LVT comes first, so flops, clock buffers, ties and fill are LVT. RVT is
# loaded because the clock gate wrapper instantiates the RVT ICG.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# Adders are left to ABC's delay script instead of the platform's map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
export TILE_UTILIZATION = 54
export TILE_ASPECT_RATIO = 2.5
export TILE_CORE_MARGIN = 1.08
export TILE_AREA_ALLOWANCE = 2
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/core_size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export HOLD_SLACK_MARGIN = 10

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_BITS = 0 1 2 3
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/connect_supplies.tcl

# BACK END
# Settings from the clock tree on sit in a file of their own, so that a change
# there does not start synthesis again.
include $(TILE_FLOW)/back_end.mk
