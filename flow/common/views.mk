# HAND-OFF VIEWS
# The tile's LEF and Liberty are copies of the ones that the top was built
# and signed off against.
VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_LEVELS := pfp_tile pfp_top
VIEW_MODES := func shift capture
STA := sta -no_init -no_splash -exit

VIEW_RESULTS_pfp_tile := $(TILE_RESULTS)
VIEW_RESULTS_pfp_top := $(TOP_FINAL_RESULTS)

# Macro views of each level at SS and FF
SRAM_VIEWS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, fakeram_256x128.lib fakeregfile_64x64.lib)
VIEW_MACROS_pfp_tile_slow :=
VIEW_MACROS_pfp_tile_fast :=
VIEW_MACROS_pfp_top_slow := $(SRAM_VIEWS) $(VIEWS)/pfp_tile/pfp_tile_slow.lib
VIEW_MACROS_pfp_top_fast := $(SRAM_VIEWS) $(VIEWS)/pfp_tile/pfp_tile_fast.lib

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEWS)/$(level)/$(level), \
  .gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef $(VIEW_MODES:%=_%.sdc)))
VIEW_CHECKS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(VIEW_WORK)/$(level)/check_, \
  netlist.log liberty.log lef.log $(VIEW_MODES:%=sdc_%.log))) \
  $(VIEW_WORK)/pfp_top/check_pin_order.log

$(eval $(call stamp,view_models,flow/pfp_top/tile_abstract.tcl constraints/pfp_top/func.sdc))
$(eval $(call stamp,view_constraints,flow/common/view_sdc.tcl $(wildcard constraints/pfp_tile/*.sdc constraints/pfp_top/*.sdc)))
$(eval $(call stamp,view_checks,$(addprefix flow/common/, view_check.tcl view_netlist.tcl view_liberty.tcl view_lef.tcl) \
  flow/pfp_top/lef_pin_order.tcl doc/integration.rst))

.PHONY: views
views: $(TILE_RESULTS)/6_final.gds $(TOP_FINAL_RESULTS)/6_final.gds $(VIEW_FILES) $(VIEW_CHECKS)

# Prints the failures of a check, or the end of its log after a crash
VIEW_FAILED = { grep -A2 '^FAIL' $@.part || tail -n 5 $@.part; exit 1; }

define view_level
$(VIEWS)/$(1)/$(1).gds: $(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v: $(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $(VIEW_RESULTS_$(1))/6_final.v $$@

# PARASITICS
# Sign-off's own extraction of the final database, written to a folder of
# its own, because a sign-off run empties its folder first. ASAP7 has one
# set of RC rules, so both corners carry the same values.
$(VIEW_WORK)/$(1)/signoff/parasitics/SS.spef: $(VIEW_RESULTS_$(1))/6_final.gds
	mkdir -p $(VIEW_WORK)/$(1)
	signoff run signoff/$(1).toml --only parasitics --out $(VIEW_WORK)/$(1)/signoff

$(VIEWS)/$(1)/$(1)_slow.spef: $(VIEW_WORK)/$(1)/signoff/parasitics/SS.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/$(1)_fast.spef: $(VIEW_WORK)/$(1)/signoff/parasitics/SS.spef
	mkdir -p $$(@D)
	cp $$(<D)/FF.spef $$@

# CONSTRAINTS
# Each mode's SDC is read on the routed database and written out with its
# port budgets resolved to a reference register, so that it no longer needs
# the sign-off command's procedures.
$(VIEWS)/$(1)/$(1)_%.sdc: $(VIEW_WORK)/$(1)/signoff/parasitics/SS.spef $(VIEW_MACROS_$(1)_slow) $(VIEW_MACROS_$(1)_fast) \
    $(STAMPS)/view_constraints.md5
	mkdir -p $$(@D)
	VIEW_DATABASE=$(VIEW_RESULTS_$(1))/6_final.odb VIEW_MODE_SDC=constraints/$(1)/$$*.sdc VIEW_SDC=$$@.part \
	  VIEW_SPEF_SLOW=$$(<D)/SS.spef VIEW_SPEF_FAST=$$(<D)/FF.spef \
	  VIEW_LIBRARIES_SLOW="$(VIEW_MACROS_$(1)_slow)" VIEW_LIBRARIES_FAST="$(VIEW_MACROS_$(1)_fast)" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -log $(VIEW_WORK)/$(1)/sdc_$$*.log flow/common/view_sdc.tcl
	mv $$@.part $$@

# CHECKS
# The netlist check links the netlist, reads both parasitics files onto it
# and lists its ports, which the LEF and Liberty checks compare with their
# own. Each mode's SDC must read on the netlist without a warning.
$(VIEW_WORK)/$(1)/check_netlist.log: $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_slow.spef $(VIEWS)/$(1)/$(1)_fast.spef \
    $(VIEW_MACROS_$(1)_slow) $(STAMPS)/view_checks.md5
	VIEW_DESIGN=$(1) VIEW_NETLIST=$$< VIEW_LIBRARIES="$(VIEW_MACROS_$(1)_slow)" VIEW_PORTS=$(VIEW_WORK)/$(1)/ports.txt \
	  VIEW_SPEF="$(VIEWS)/$(1)/$(1)_slow.spef $(VIEWS)/$(1)/$(1)_fast.spef" FLOW_HOME=$(FLOW_HOME) \
	  $(STA) flow/common/view_netlist.tcl > $$@.part 2>&1 || $$(VIEW_FAILED)
	mv $$@.part $$@

$(VIEW_WORK)/$(1)/check_sdc_%.log: $(VIEWS)/$(1)/$(1)_%.sdc $(VIEW_WORK)/$(1)/check_netlist.log
	VIEW_DESIGN=$(1) VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v VIEW_LIBRARIES="$(VIEW_MACROS_$(1)_slow)" VIEW_SDC=$$< \
	  FLOW_HOME=$(FLOW_HOME) $(STA) flow/common/view_netlist.tcl > $$@.part 2>&1 || $$(VIEW_FAILED)
	mv $$@.part $$@

$(VIEW_WORK)/$(1)/check_liberty.log: $(VIEWS)/$(1)/$(1)_slow.lib $(VIEWS)/$(1)/$(1)_fast.lib $(VIEW_WORK)/$(1)/check_netlist.log
	VIEW_DESIGN=$(1) VIEW_LIBERTY_SLOW=$$< VIEW_LIBERTY_FAST=$(VIEWS)/$(1)/$(1)_fast.lib VIEW_PORTS=$(VIEW_WORK)/$(1)/ports.txt \
	  $(STA) flow/common/view_liberty.tcl > $$@.part 2>&1 || $$(VIEW_FAILED)
	mv $$@.part $$@

$(VIEW_WORK)/$(1)/check_lef.log: $(VIEWS)/$(1)/$(1).lef $(VIEW_WORK)/$(1)/check_netlist.log
	VIEW_DESIGN=$(1) VIEW_LEF=$$< VIEW_PORTS=$(VIEW_WORK)/$(1)/ports.txt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/common/view_lef.tcl > $$@.part 2>&1 || $$(VIEW_FAILED)
	mv $$@.part $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_level,$(level))))

# TILE MODELS
# Copies of the views that the top's own build uses, which must be those of
# the routed tile.
$(VIEWS)/pfp_tile/pfp_tile_%.lib: $(TILE_VIEWS)/pfp_tile_%.lib
	@test "$(TILE_VIEW_STAGE)" = 6_final || { echo "The hand-off views need the routed tile's views, not $(TILE_VIEW_STAGE)."; exit 1; }
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pfp_tile/pfp_tile.lef: $(TILE_VIEWS)/pfp_tile.lef $(VIEWS)/pfp_tile/pfp_tile_slow.lib
	cp $< $@

# TOP MODELS
# Written by the tile's abstract script from the top's final database, its
# extracted parasitics and the tile's views, one corner a session.
TOP_VIEW_WORK := $(VIEW_WORK)/pfp_top

$(TOP_VIEW_WORK)/pfp_top_%.lib: $(TOP_VIEW_WORK)/signoff/parasitics/SS.spef $(VIEW_MACROS_pfp_top_slow) $(VIEW_MACROS_pfp_top_fast) \
    $(STAMPS)/view_models.md5
	ABSTRACT_CORNER=$* ABSTRACT_VIEWS=$(TOP_VIEW_WORK) ABSTRACT_DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb \
	  ABSTRACT_SPEF=$(<D)/$(if $(filter slow,$*),SS,FF).spef ABSTRACT_SDC=constraints/pfp_top/func.sdc \
	  ABSTRACT_LIBRARIES="$(VIEW_MACROS_pfp_top_$*)" FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -log $(TOP_VIEW_WORK)/abstract_$*.log flow/pfp_top/tile_abstract.tcl

# Written with the slow view
$(TOP_VIEW_WORK)/pfp_top.lef: $(TOP_VIEW_WORK)/pfp_top_slow.lib ;
.SECONDARY: $(TOP_VIEW_WORK)/pfp_top_slow.lib $(TOP_VIEW_WORK)/pfp_top_fast.lib

$(VIEWS)/pfp_top/pfp_top_%.lib: $(TOP_VIEW_WORK)/pfp_top_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pfp_top/pfp_top.lef: $(TOP_VIEW_WORK)/pfp_top.lef
	mkdir -p $(@D)
	cp $< $@

# PIN ORDER
# The top's LEF against the pin orders of the integration notes
$(TOP_VIEW_WORK)/check_pin_order.log: $(VIEWS)/pfp_top/pfp_top.lef $(STAMPS)/view_checks.md5
	VIEW_LEF=$< PIN_ORDER_DOCUMENT=doc/integration.rst FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/pfp_top/lef_pin_order.tcl > $@.part 2>&1 || $(VIEW_FAILED)
	mv $@.part $@
