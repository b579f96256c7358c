# IR TABLE
# Both loads of both levels at 1.0 times, and the two levels added at 1.25
# times the higher load of each against the specification's 3%. The table
# reads the whole sign-off runs under build/signoff and the shift_ir logs,
# so it runs once both sign-off runs and the own checks have ended.
IR_TABLE := $(CHECKS)/ir_table.txt
IR_MAP := $(PICTURES)/pfp_top_ir_map.png
PYTHON_EXE ?= python3

.PHONY: ir-table ir-map
ir-table:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) checks/ir_table.py build/signoff $(CHECKS) $(IR_TABLE)

# Map of the top's drop on the workload, its higher load
ir-map:
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) checks/ir_map.py build/signoff/pfp_top/ir build/signoff/pfp_top/layout/final.def \
	  signoff/pfp_top.bumps.toml $(IR_MAP) $(TILE_VIEWS)/pfp_tile.lef \
	  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, fakeram_256x128.lef fakeregfile_64x64.lef)
