FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
WORK_HOME := $(CURDIR)/build/orfs
NUM_CORES := 8
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all
all: tile-place

# STAMPS
# A fresh checkout gives every committed file a new date while build/ keeps
# its results. Each stage therefore depends on a stamp holding the md5 sums of
# its inputs and its settings, and the stamp is rewritten only when they
# change. The sums name each file by its path in the checkout, so that a
# checkout in another folder finds its stamps current. The stamp lines run
# under make -n too, so that a dry run lists the stages that would really
# run.
STAMPS := build/stamps

define stamp
$(STAMPS)/$(1).md5: $(2) FORCE
	+@mkdir -p $(STAMPS) && { md5sum $(patsubst $(CURDIR)/%,%,$(2)) $(if $(3),&& echo '$(3)'); } > $$@.new
	+@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

# TILE
TILE_CONFIG := $(CURDIR)/flow/pfp_tile/config.mk
TILE_RESULTS := $(WORK_HOME)/results/asap7/pfp_tile/base
TILE_REPORTS := $(WORK_HOME)/reports/asap7/pfp_tile/base
TILE_LOGS := $(WORK_HOME)/logs/asap7/pfp_tile/base

TILE_RTL := $(addprefix rtl/, \
  pfp_tile.v \
  pfp_shot_lane.v \
  pfp_twirl_gen.v \
  pfp_clock_gate.v \
  pfp_params.vh)

TILE_FLOORPLAN_SCRIPTS := \
  flow/pfp_tile/core_size.tcl \
  flow/common/scan_swap.tcl \
  flow/pfp_tile/pdn.tcl \
  flow/pfp_tile/pins.tcl

TILE_PLACE_SCRIPTS := flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 has no scan twin. Synthesis also leaves out RVT and SLVT, so
# that the logic starts in LVT and SLVT comes only from timing repair.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# ORFS runs serially: its rule for 1_2_yosys.v and 1_2_yosys.sdc names two
# targets, so a parallel make runs two syntheses into the same files.
TILE_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-check
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb $(TILE_REPORTS)/3_func_timing.rpt

$(eval $(call stamp,tile_synth,$(TILE_RTL) flow/pfp_tile/config.mk constraints/pfp_tile/flow.sdc,$(TILE_SYNTH_DONT_USE)))
$(eval $(call stamp,tile_floorplan,$(STAMPS)/tile_synth.md5 $(TILE_FLOORPLAN_SCRIPTS),$(TILE_DONT_USE)))
$(eval $(call stamp,tile_place,$(STAMPS)/tile_floorplan.md5 $(TILE_PLACE_SCRIPTS),$(TILE_DONT_USE)))
$(eval $(call stamp,tile_place_timing,$(STAMPS)/tile_place.md5 flow/pfp_tile/place_timing.tcl constraints/pfp_tile/func.sdc))

$(TILE_RESULTS)/1_synth.odb: $(STAMPS)/tile_synth.md5
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_SYNTH_DONT_USE)' synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(STAMPS)/tile_floorplan.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(STAMPS)/tile_place.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-place

$(TILE_REPORTS)/3_func_timing.rpt: $(TILE_RESULTS)/3_place.odb $(STAMPS)/tile_place_timing.md5
	TILE_ODB=$< TILE_SDC=constraints/pfp_tile/func.sdc TILE_REPORT=$@.part \
	  $(OPENROAD) -log $(TILE_LOGS)/3_func_timing.log flow/pfp_tile/place_timing.tcl
	mv $@.part $@

# BACK END
# Each stage restarts only when its own settings or scripts change. The
# final stage writes the database, the netlist, the SPEF and the GDS.
TILE_BACK_END := flow/pfp_tile/back_end.mk

.PHONY: tile-cts tile-grt tile-route tile-final
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

$(eval $(call stamp,tile_cts,$(STAMPS)/tile_place.md5 $(TILE_BACK_END) flow/common/pre_cts.tcl flow/common/post_cts.tcl))
$(eval $(call stamp,tile_grt,$(STAMPS)/tile_cts.md5))
$(eval $(call stamp,tile_route,$(STAMPS)/tile_grt.md5))
$(eval $(call stamp,tile_final,$(STAMPS)/tile_route.md5))

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(STAMPS)/tile_cts.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(STAMPS)/tile_grt.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(STAMPS)/tile_route.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(STAMPS)/tile_final.md5
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-finish
	$(TILE_ORFS) 'DONT_USE_CELLS=$(TILE_DONT_USE)' do-gds

tile-check: $(TILE_RESULTS)/3_place.odb
	TILE_ODB=$< TILE_CONFIG=$(TILE_CONFIG) \
	  $(OPENROAD) -log $(TILE_LOGS)/3_check_floorplan.log flow/pfp_tile/check_floorplan.tcl

# PICTURES
# OpenROAD leaves out cells smaller than a pixel, so the small picture for the
# README is scaled down from the large one with ImageMagick. Its dates are
# stripped, so that a rebuild gives the same file.
PICTURES := runs/pictures
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui

.PHONY: tile-picture
tile-picture: $(addprefix $(PICTURES)/, pfp_tile_placed.png pfp_tile_placed_small.png pfp_tile_routed.png pfp_tile_routed_small.png)

$(eval $(call stamp,tile_picture,flow/common/picture.tcl))

$(PICTURES)/pfp_tile_placed.png: $(TILE_RESULTS)/3_place.odb $(STAMPS)/tile_picture.md5
	mkdir -p $(PICTURES)
	PICTURE_DATABASE=$< PICTURE_IMAGE=$@ PICTURE_PIXELS=1200 $(PICTURE_RUN) flow/common/picture.tcl

$(PICTURES)/pfp_tile_routed.png: $(TILE_RESULTS)/6_final.gds $(STAMPS)/tile_picture.md5
	mkdir -p $(PICTURES)
	PICTURE_DATABASE=$(TILE_RESULTS)/6_final.odb PICTURE_IMAGE=$@ PICTURE_PIXELS=1200 $(PICTURE_RUN) flow/common/picture.tcl

$(PICTURES)/%_small.png: $(PICTURES)/%.png
	magick $< -strip -resize 300x300 $@

# TOP
-include flow/pfp_top/rules.mk

# CI
# The test command of the README. Function checks, the four-state check and
# the model run beside the tile flow; each signoff run has its own folder.
CI_OUT := build/ci
CI_SIGNOFF := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-xcheck ci-read ci-flow ci-function-pfp_tile ci-function-pfp_top
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 4 \
	  ci-model ci-xcheck ci-read ci-function-pfp_tile ci-function-pfp_top ci-flow
	@echo "CI PASS"

ci-model:
	python3 -m pytest -q model
	python3 model/make_cases.py --check
	python3 model/twirl_stats.py

ci-xcheck:
	XCHECK_WORK=$(CURDIR)/$(CI_OUT)/xcheck tests/xcheck/run.sh

# The RTL is plain Verilog 2005 (plan review R11): Icarus in that mode and a
# Yosys read without -sv must both take it.
CI_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CI_RTL := $(sort $(wildcard rtl/*.v))

ci-read:
	mkdir -p $(CI_OUT)
	iverilog -g2005 -I rtl -s pfp_top -o $(CI_OUT)/read.vvp $(CI_RTL) sim/*.v $(CI_CELLS)
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(CI_OUT)/seq.lib
	yosys -q -p 'read_liberty -lib $(CI_OUT)/seq.lib; read_verilog -I rtl $(CI_RTL); read_verilog -lib sim/*.v; hierarchy -check -top pfp_top'

ci-function-pfp_tile:
	signoff run signoff/pfp_tile.toml --only $(CI_SIGNOFF) --out $(CI_OUT)/signoff/pfp_tile

ci-function-pfp_top:
	signoff run signoff/pfp_top.toml --only $(CI_SIGNOFF) --out $(CI_OUT)/signoff/pfp_top

# Unmatched SDC names show as STA warnings in the log, which fail the rule.
# Shift mode is left to the early sign-off run: with scan_en held at 1 the
# timer passes no clock through the clock gates, and signoff times them.
$(CI_OUT)/constraints_%.log: $(TILE_RESULTS)/3_place.odb constraints/pfp_tile/%.sdc flow/common/check_constraints.tcl
	mkdir -p $(CI_OUT)
	CHECK_ODB=$< CHECK_SDC=constraints/pfp_tile/$*.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -log $@.part flow/common/check_constraints.tcl
	! grep -E 'STA-[0-9]+.*(not found|no valid objects)' $@.part
	mv $@.part $@

ci-flow: tile-place tile-check $(CI_OUT)/constraints_func.log $(CI_OUT)/constraints_capture.log
	signoff run signoff/pfp_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/early/pfp_tile
	$(MAKE) --no-print-directory -j 1 top-place top-check TILE_VIEW_STAGE=3_place
	signoff run signoff/pfp_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(CI_OUT)/early/pfp_top

# TOP PICTURE
.PHONY: top-picture
top-picture: $(addprefix $(PICTURES)/, pfp_top_placed.png pfp_top_placed_small.png pfp_top_routed.png pfp_top_routed_small.png)

$(PICTURES)/pfp_top_routed.png: $(TOP_FINAL_RESULTS)/6_final.gds $(STAMPS)/tile_picture.md5
	mkdir -p $(PICTURES)
	PICTURE_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb PICTURE_IMAGE=$@ PICTURE_PIXELS=1200 PICTURE_HIDE="V6 M7 V7 M8 V8 M9" \
	  $(PICTURE_RUN) flow/common/picture.tcl

$(PICTURES)/pfp_top_placed.png: $(TOP_RESULTS)/3_place.odb $(STAMPS)/tile_picture.md5
	mkdir -p $(PICTURES)
	PICTURE_DATABASE=$< PICTURE_IMAGE=$@ PICTURE_PIXELS=1200 PICTURE_HIDE="V6 M7 V7 M8 V8 M9" \
	  $(PICTURE_RUN) flow/common/picture.tcl

# SIGN-OFF
# The whole run of each level from the routed databases, the tile first,
# since the top's levels check reads the tile's run under build/signoff.
# The own checks on the layouts and the views run beside the sign-off runs,
# since they need only the final databases; flat timing, the phase-boundary
# hold and the IR table follow once both runs have ended, because they read
# the runs' results. Everything runs after a failed verdict too, so that one
# pass shows every miss. This runs outside CI.
.PHONY: signoff signoff-tile signoff-top
signoff:
	$(MAKE) --no-print-directory -k -j 4 signoff-tile signoff-top own-checks-layout views; runs=$$?; \
	$(MAKE) --no-print-directory -k own-checks-signoff; checks=$$?; \
	$(MAKE) --no-print-directory ir-table; table=$$?; \
	test $$runs = 0 && test $$checks = 0 && test $$table = 0

signoff-tile: tile-final
	signoff run signoff/pfp_tile.toml

signoff-top: top-final signoff-tile
	signoff run signoff/pfp_top.toml

# OWN CHECKS
include checks/own_checks.mk
include checks/flat_timing.mk
include checks/capture.mk
include checks/ir.mk

# HAND-OFF VIEWS
include flow/common/views.mk
