# FLAT TIMING
# The top and its eight tiles flat, in one OpenSTA session for each mode and
# corner, two sessions of two threads at a time. The sessions read each
# level's sign-off netlist and SPEF. FLAT_TRIAL=placed reads the placed
# netlists with ideal clocks and no parasitics, and FLAT_TRIAL=estimated adds
# parasitics estimated from the placement.
FLAT_OUT := build/flat
FLAT_TRIAL ?=
FLAT_SIGNOFF ?= build/signoff
FLAT_RESULTS ?= build/orfs/results/asap7
FLAT_PLACED := $(FLAT_OUT)/netlists
FLAT_SESSIONS := $(foreach mode,func shift capture,$(foreach corner,SS FF,$(mode)_$(corner)))
FLAT_RUN := sta -no_init -no_splash -threads 2 -exit

ifneq ($(filter-out placed estimated,$(FLAT_TRIAL)),)
$(error FLAT_TRIAL is placed, estimated or empty)
endif

ifeq ($(FLAT_TRIAL),)
FLAT_LOGS := $(FLAT_OUT)/signoff
FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_SIGNOFF)/pfp_top/layout/final.v \
  FLAT_TILE_NETLIST=$(FLAT_SIGNOFF)/pfp_tile/layout/final.v \
  FLAT_TOP_SPEF=$(FLAT_SIGNOFF)/pfp_top/parasitics/$(1).spef \
  FLAT_TILE_SPEF=$(FLAT_SIGNOFF)/pfp_tile/parasitics/$(1).spef \
  FLAT_TOP_EFFECTIVE_SDC=$(FLAT_SIGNOFF)/pfp_top/timing/$(2)/$(1)/effective.sdc
else
FLAT_LOGS := $(FLAT_OUT)/$(FLAT_TRIAL)
FLAT_INPUTS = FLAT_TRIAL=placed \
  FLAT_TOP_NETLIST=$(FLAT_PLACED)/pfp_top.v \
  FLAT_TILE_NETLIST=$(FLAT_PLACED)/pfp_tile.v \
  $(if $(filter estimated,$(FLAT_TRIAL)), \
    FLAT_TOP_SPEF=$(FLAT_PLACED)/pfp_top.spef \
    FLAT_TILE_SPEF=$(FLAT_PLACED)/pfp_tile.spef)
endif

.PHONY: flat-timing flat-sessions flat-placed
flat-timing:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 2 flat-sessions
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_LOGS)/$$session.log; \
	  grep -E '^FLAT [a-z]+ [A-Z]+: (setup|hold|PASS|FAIL)|^Error' $$log; \
	  grep -qE '^FLAT [a-z]+ [A-Z]+: PASS' $$log && tail -n 1 $$log | grep -qx 'exit 0' \
	    || { echo "$$session did not pass, see $$log"; failed=1; }; \
	done; \
	test $$failed = 0 || { echo "FLAT TIMING FAIL"; exit 1; }; \
	echo "FLAT TIMING PASS$(if $(FLAT_TRIAL), (trial on placed netlists))"

flat-sessions: $(FLAT_SESSIONS:%=$(FLAT_LOGS)/%.log)

# Each session always runs again, so that no log outlives its inputs. Its
# exit status is the last line of its log.
$(FLAT_LOGS)/%.log: $(if $(FLAT_TRIAL),flat-placed) FORCE
	mkdir -p $(FLAT_LOGS)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(call FLAT_INPUTS,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*))) \
	  $(FLAT_RUN) checks/flat_timing.tcl > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

# PLACED NETLISTS
flat-placed: $(FLAT_PLACED)/pfp_tile.v $(FLAT_PLACED)/pfp_top.v

$(FLAT_PLACED)/%.v: $(FLAT_RESULTS)/%/base/3_place.odb checks/flat_place_netlist.tcl
	mkdir -p $(FLAT_PLACED)
	FLAT_DATABASE=$< FLAT_NETLIST=$@ FLAT_ESTIMATE=$(@:.v=.spef) \
	  openroad -exit -no_init -threads 2 -log $(@:.v=.log) checks/flat_place_netlist.tcl > /dev/null

.PHONY: FORCE
FORCE:
