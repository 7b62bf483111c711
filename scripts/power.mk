# Bump points, workload activity and the project's own IR checks: make -f scripts/power.mk
export FLOW_HOME ?= /opt/orfs/flow
THREADS := 2
include flow/settings.mk

POWER_DIR := $(CURDIR)/build/power
DATABASE ?= $(BUILD_DIR)/6_scan.odb
IR_DIR ?= $(POWER_DIR)
SOURCES ?= signoff/power_sources.toml
PAD ?= 16
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

export MACRO_VIEWS := $(CURDIR)/build/macro_views
export IR_DATABASE := $(DATABASE)
export IR_OUT := $(IR_DIR)
export IR_BUMPS := $(IR_DIR)/bumps.csv
export IR_ACTIVITY := $(POWER_DIR)/workload_activity.csv
export IR_SRAM_POWER := $(POWER_DIR)/sram_power.tcl

.PHONY: all bumps activity grid grid-rules ir-func ir-shift ir-maps

all: ir-func ir-shift

bumps: $(IR_BUMPS)

$(IR_BUMPS): $(DATABASE) scripts/bump_points.py
	mkdir -p $(IR_DIR)
	openroad -no_init -no_splash -threads $(THREADS) -python scripts/bump_points.py $(DATABASE) --csv $@ --toml $(SOURCES) --pad $(PAD)

# Grid rebuilt on a copy of the placed database
# Cells and rails do not change above M4, so a grid can be judged without placing again.
GRID_DIR := build/pdn
grid: $(GRID_DIR)/6_scan_grid.odb

$(GRID_DIR)/6_scan.odb:
	mkdir -p $(GRID_DIR)
	cp $(BUILD_DIR)/6_scan.odb $@

$(GRID_DIR)/6_scan_grid.odb: $(GRID_DIR)/6_scan.odb flow/pdn_grid.tcl scripts/pdn_rebuild.tcl
	PDN_INPUT=$< PDN_OUTPUT=$@ $(OPENROAD) -log $(GRID_DIR)/rebuild.log scripts/pdn_rebuild.tcl

grid-rules: $(DATABASE)
	openroad -no_init -no_splash -threads 1 -python scripts/grid_rules.py $(DATABASE)

activity: $(IR_ACTIVITY)

# One run writes both files, so they are a grouped target: as two targets
# of one rule, make -j4 ran the simulation twice at once in run 21, and one
# run read the other's half-written VCD and stopped.
$(IR_ACTIVITY) $(IR_SRAM_POWER) &: $(RTL_FILES) tb/rondavel_mrg_tb.sv tb/sram_access_probe.sv tb/kit_cell_models.sv \
    tests/cases/workload.hex scripts/workload_activity.py
	python3 scripts/workload_activity.py --rebuild --work $(POWER_DIR)/bench

$(MACRO_VIEWS)/fakeram7_64x256.lib:
	python3 scripts/macro_power_view.py $(MACRO_VIEWS)

# Drop maps
# They are drawn also when a rail fails, and the recipe then keeps the check's status. The mode's
# old outputs go first, so that a check that stops early leaves nothing for a map to draw.
ir-func: $(IR_BUMPS) $(IR_ACTIVITY) $(IR_SRAM_POWER) $(MACRO_VIEWS)/fakeram7_64x256.lib
	mkdir -p $(IR_OUT)
	rm -f $(IR_OUT)/ir_func[._]*
	IR_MODE=func $(OPENROAD) -log $(IR_OUT)/ir_func.log scripts/ir_check.tcl; status=$$?; \
	  python3 scripts/ir_map.py $(IR_OUT) func && exit $$status

ir-shift: $(IR_BUMPS) $(MACRO_VIEWS)/fakeram7_64x256.lib
	mkdir -p $(IR_OUT)
	rm -f $(IR_OUT)/ir_shift[._]*
	IR_MODE=shift $(OPENROAD) -log $(IR_OUT)/ir_shift.log scripts/ir_check.tcl; status=$$?; \
	  python3 scripts/ir_map.py $(IR_OUT) shift && exit $$status

ir-maps:
	python3 scripts/ir_map.py $(IR_OUT) func
	python3 scripts/ir_map.py $(IR_OUT) shift
