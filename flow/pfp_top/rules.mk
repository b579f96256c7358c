TOP_CONFIG := $(CURDIR)/flow/pfp_top/config.mk
TOP_RESULTS := $(WORK_HOME)/results/asap7/pfp_top/base
TOP_REPORTS := $(WORK_HOME)/reports/asap7/pfp_top/base
TOP_ECO_RESULTS := $(WORK_HOME)/results/asap7/pfp_top/eco
TOP_VT_RESULTS := $(WORK_HOME)/results/asap7/pfp_top/vt
TOP_FINAL_RESULTS := $(TOP_VT_RESULTS)

TOP_RTL := $(filter-out rtl/pfp_tile.v,$(wildcard rtl/*.v)) rtl/pfp_params.vh
TOP_SDC := constraints/pfp_top/flow.sdc constraints/pfp_top/func.sdc

TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/pfp_top/, \
  geometry.tcl \
  outline.tcl \
  pin_order.tcl \
  pins.tcl \
  macro_place.tcl \
  pdn.tcl \
  post_floorplan.tcl) \
  flow/common/scan_swap.tcl

TOP_PLACE_SCRIPTS := flow/pfp_top/clock_roots.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl \
  flow/pfp_top/post_global_place.tcl flow/pfp_top/test_control_tree.tcl flow/pfp_top/load_groups.tcl
TOP_BACK_END := flow/pfp_top/back_end.mk

# TILE VIEWS
# The top sees the tile through its LEF and a Liberty view for each corner,
# written from the tile's routed database with its extracted parasitics, one
# corner a session. The folder also holds the tile's other hand-off views
# and the mean clock arrival at its registers for each corner.
# CI places the top against views of the placed tile instead, with
# estimated wires and ideal clocks, so that it need not route the tile.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEWS := build/pfp_top/tile
TILE_VIEW_DATABASE := $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb

ifeq ($(TILE_VIEW_STAGE),6_final)
TILE_VIEW_SPEF := $(TILE_RESULTS)/6_final.spef
TILE_VIEW_INPUT := $(TILE_RESULTS)/6_final.gds
TILE_VIEW_STAMP := $(STAMPS)/tile_final.md5
else
TILE_VIEW_SPEF :=
TILE_VIEW_INPUT := $(TILE_VIEW_DATABASE)
TILE_VIEW_STAMP := $(STAMPS)/tile_place.md5
endif

TILE_LIBS := $(addprefix $(TILE_VIEWS)/, pfp_tile_slow.lib pfp_tile_typical.lib pfp_tile_fast.lib)
TILE_VIEW_FILES := $(TILE_VIEWS)/pfp_tile.lef $(TILE_LIBS)
TILE_HANDOFF := $(TILE_VIEW_FILES) $(addprefix $(TILE_VIEWS)/, pfp_tile.v pfp_tile.spef pfp_tile.sdc pfp_tile.gds)
TILE_VIEW_RUN = TILE_VIEWS=$(TILE_VIEWS) TILE_DATABASE=$(TILE_VIEW_DATABASE) TILE_SPEF=$(TILE_VIEW_SPEF) \
  TILE_SDC=constraints/pfp_tile/func.sdc FLOW_HOME=$(FLOW_HOME) $(OPENROAD)

$(eval $(call stamp,tile_views,$(TILE_VIEW_STAMP) constraints/pfp_tile/func.sdc flow/pfp_top/tile_abstract.tcl,$(TILE_VIEW_STAGE)))

.PHONY: tile-views
tile-views: $(TILE_HANDOFF)

$(TILE_VIEWS)/pfp_tile_%.lib: $(TILE_VIEW_INPUT) $(STAMPS)/tile_views.md5
	mkdir -p $(TILE_VIEWS)
	ABSTRACT_CORNER=$* $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/abstract_$*.log flow/pfp_top/tile_abstract.tcl

$(TILE_VIEWS)/pfp_tile.lef: $(TILE_VIEWS)/pfp_tile_slow.lib
# Written with each view. A pattern rule without a recipe would cancel the
# rule instead, and a clean build then stops here.
$(foreach corner,slow typical fast,$(TILE_VIEWS)/pfp_tile_$(corner)_latency.txt): $(TILE_VIEWS)/pfp_tile_%_latency.txt: $(TILE_VIEWS)/pfp_tile_%.lib ;

$(TILE_VIEWS)/pfp_tile.v: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.v $@

$(TILE_VIEWS)/pfp_tile.spef: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.spef $@

$(TILE_VIEWS)/pfp_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $< $@

$(TILE_VIEWS)/pfp_tile.sdc: constraints/pfp_tile/func.sdc
	mkdir -p $(TILE_VIEWS)
	cp $< $@

# Power of one tile for the top's grid estimate
$(TILE_VIEWS)/pfp_tile_power.txt: $(TILE_VIEW_DATABASE) $(STAMPS)/tile_views.md5 flow/pfp_top/tile_power.tcl
	mkdir -p $(TILE_VIEWS)
	TILE_POWER=$@ $(TILE_VIEW_RUN) -log $(TILE_VIEWS)/power.log flow/pfp_top/tile_power.tcl

# STAGES
# As for the tile, the flop without a scan twin is kept out on make's command
# line, and synthesis maps to LVT alone. The synthesized netlist stays at
# $(TOP_RESULTS)/1_2_yosys.v for the early sign-off checks. Each stage
# restarts when the content of its inputs changes, the tile's views
# included.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# The top runs on 12 threads, since its detailed route takes over an hour.
# The count is fixed, because the router's result depends on it.
TOP_NUM_CORES := 12

TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(TOP_NUM_CORES) \
  TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)

# The repair after global route aims 35% under the slew limit, since even
# with the fitted layer values the estimate of the longest row-bit wires to
# the taps reads up to 32% under their extracted slew.
TOP_GRT_SETTINGS := SLEW_MARGIN=35

$(eval $(call stamp,top_synth,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TILE_VIEW_FILES),$(TOP_SYNTH_DONT_USE)))
$(eval $(call stamp,top_floorplan,$(STAMPS)/top_synth.md5 $(TOP_FLOORPLAN_SCRIPTS),$(TOP_DONT_USE)))
$(eval $(call stamp,top_place,$(STAMPS)/top_floorplan.md5 $(TOP_PLACE_SCRIPTS)))
$(eval $(call stamp,top_place_report,$(STAMPS)/top_place.md5 flow/pfp_top/place_report.tcl constraints/pfp_top/func.sdc))
$(eval $(call stamp,top_cts,$(STAMPS)/top_place.md5 $(TOP_BACK_END) flow/common/pre_cts.tcl flow/pfp_top/pre_cts.tcl flow/pfp_top/post_cts.tcl constraints/pfp_top/scan_ports.sdc constraints/pfp_top/flow_test_clocks.sdc $(TILE_VIEWS)/pfp_tile_slow_latency.txt))
$(eval $(call stamp,top_grt,$(STAMPS)/top_cts.md5,$(TOP_GRT_SETTINGS)))
$(eval $(call stamp,top_route,$(STAMPS)/top_grt.md5))
$(eval $(call stamp,top_eco,$(STAMPS)/top_route.md5 flow/pfp_top/eco.tcl flow/pfp_top/load_groups.tcl constraints/pfp_top/flow.sdc constraints/pfp_top/func.sdc constraints/pfp_top/flow_test_clocks.sdc constraints/pfp_top/scan_ports.sdc))
$(eval $(call stamp,top_vt,$(STAMPS)/top_eco.md5 flow/pfp_top/vt_eco.tcl constraints/pfp_top/func.sdc))
$(eval $(call stamp,top_final,$(STAMPS)/top_vt.md5 $(TILE_VIEWS)/pfp_tile.gds))

.PHONY: top-synth top-floorplan top-place top-check top-ir top-cts top-grt top-route top-eco top-final
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/3_func_timing.rpt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_ECO_RESULTS)/5_route.odb
top-final: $(TOP_FINAL_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(STAMPS)/top_synth.md5
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_SYNTH_DONT_USE)' synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top_floorplan.md5
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top_place.md5
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-place

# Timing at SS in functional mode and a global route for congestion
$(TOP_REPORTS)/3_func_timing.rpt: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_place_report.md5
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_func_timing TOP_REPORT=$@.part
	mv $@.part $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.md5
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_grt.md5
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' $(TOP_GRT_SETTINGS) do-grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/top_route.md5
	$(TOP_ORFS) 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# The last repairs run on the routed top with its extracted parasitics, in
# a flow variant of their own, whose routing, final stage and GDS are the
# top's.
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top_eco.md5
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_3_routed.odb
	$(TOP_ORFS) FLOW_VARIANT=eco 'DONT_USE_CELLS=$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/eco.tcl \
	  TOP_FLOW_SDC=$(CURDIR)/constraints/pfp_top/flow.sdc RUN_LOG_NAME_STEM=5_4_eco
	$(TOP_ORFS) FLOW_VARIANT=eco 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/5_route.odb
	$(TOP_ORFS) FLOW_VARIANT=eco 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-finish

# Sign-off extracts the ECO's final top, and a last stage swaps threshold
# flavors on it with those parasitics. Its final stage and GDS are the top's.
TOP_ECO_SIGNOFF := build/signoff/pfp_top_eco

$(TOP_ECO_SIGNOFF)/parasitics/SS.spef: $(TOP_ECO_RESULTS)/6_final.odb
	signoff run signoff/pfp_top.toml --only parasitics -D final=eco --out $(TOP_ECO_SIGNOFF)

$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_ECO_SIGNOFF)/parasitics/SS.spef $(STAMPS)/top_final.md5
	mkdir -p $(TOP_VT_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_VT_RESULTS)/6_0_routed.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_VT_RESULTS)/6_0_routed.sdc
	$(TOP_ORFS) FLOW_VARIANT=vt 'DONT_USE_CELLS=$(TOP_DONT_USE)' SIGNOFF_PARASITICS=$(CURDIR)/$(TOP_ECO_SIGNOFF)/parasitics \
	  TOP_FUNC_SDC=$(CURDIR)/constraints/pfp_top/func.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt_eco
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_VT_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=vt 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-6_report
	$(TOP_ORFS) FLOW_VARIANT=vt 'DONT_USE_CELLS=$(TOP_DONT_USE)' do-gds

# CHECKS
top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=3_check_floorplan TOP_DATABASE=$<

# First grid estimate on the placed top, from estimated power
top-ir: $(TOP_RESULTS)/3_place.odb $(TILE_VIEWS)/pfp_tile_power.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=3_ir_estimate TOP_DATABASE=$< \
	  TILE_POWER=$(CURDIR)/$(TILE_VIEWS)/pfp_tile_power.txt

# BUMP FEED POINTS
# A committed file, generated from the floorplan's M9 straps, which the
# top's sign-off configuration includes.
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	TOP_DATABASE=$< BUMP_TOML=signoff/pfp_top.bumps.toml $(OPENROAD) flow/pfp_top/bumps.tcl
