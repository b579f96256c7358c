TOP_CONFIG := $(CURDIR)/flow/pfp_top/config.mk
TOP_RESULTS := $(WORK_HOME)/results/asap7/pfp_top/base
TOP_REPORTS := $(WORK_HOME)/reports/asap7/pfp_top/base

TOP_RTL := $(filter-out rtl/pfp_tile.v,$(wildcard rtl/*.v)) rtl/pfp_params.vh
TOP_SDC := constraints/pfp_top/flow.sdc constraints/pfp_top/func.sdc

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/pfp_top/, \
  geometry.tcl \
  outline.tcl \
  pin_order.tcl \
  pins.tcl \
  macro_place.tcl \
  pdn.tcl) \
  flow/common/scan_swap.tcl

TOP_PLACE_SCRIPTS := flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

# TILE VIEWS
# The top sees the tile through its LEF and a Liberty view for each corner,
# written from the tile's placed database unless another stage is named. The
# flow uses the slow and fast views, sign-off the typical one too.
TILE_VIEWS := build/pfp_top/tile
TILE_ABSTRACT_SOURCE ?= 3_place
TILE_VIEW_DATABASE = $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/, pfp_tile.lef pfp_tile_slow.lib pfp_tile_typical.lib pfp_tile_fast.lib)
TILE_VIEW_RUN = TILE_VIEWS=$(TILE_VIEWS) TILE_DATABASE=$(TILE_VIEW_DATABASE) \
  TILE_SDC=constraints/pfp_tile/func.sdc FLOW_HOME=$(FLOW_HOME) $(OPENROAD)

$(TILE_VIEWS)/pfp_tile_%.lib: $(TILE_VIEW_DATABASE) constraints/pfp_tile/func.sdc flow/pfp_top/tile_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	ABSTRACT_CORNER=$* $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/abstract_$*.log flow/pfp_top/tile_abstract.tcl

$(TILE_VIEWS)/pfp_tile.lef: $(TILE_VIEWS)/pfp_tile_slow.lib

# Power of one tile for the top's grid estimate
$(TILE_VIEWS)/pfp_tile_power.txt: $(TILE_VIEW_DATABASE) constraints/pfp_tile/func.sdc flow/pfp_top/tile_power.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_POWER=$@ $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/power.log flow/pfp_top/tile_power.tcl

# STAGES
# As for the tile, the flop without a scan twin is kept out on make's command
# line, and synthesis maps to LVT alone. The synthesized netlist stays at
# $(TOP_RESULTS)/1_2_yosys.v for the early sign-off checks.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-check top-ir
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_func_timing.rpt

$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TILE_VIEW_FILES)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_SYNTH_DONT_USE)' synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-place

# Timing at SS in functional mode and a global route for congestion
$(TOP_REPORTS)/3_func_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/pfp_top/place_report.tcl constraints/pfp_top/func.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_func_timing TOP_REPORT=$@.part
	mv $@.part $@

# CHECKS
top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan TOP_DATABASE=$<

# First grid estimate on the placed top, from estimated power
top-ir: $(TOP_RESULTS)/3_place.odb $(TILE_VIEWS)/pfp_tile_power.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_ir_estimate TOP_DATABASE=$< \
	  TILE_POWER=$(CURDIR)/$(TILE_VIEWS)/pfp_tile_power.txt
