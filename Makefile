# rondavel_mrg implementation flow
include flow/settings.mk

# Stages read the previous stage's file and write their own, so each can be
# rerun alone. Clock tree, routing and the final views follow place.

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -python
YOSYS := yosys -q

STAGE_COMMON := flow/settings.mk flow/libraries.tcl

.PHONY: synth floorplan pdn gpl place scan cts scan-sim ci-flow clean-flow test model four-state
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gpl: $(BUILD_DIR)/4_gpl.odb
place: $(BUILD_DIR)/5_place.odb
scan: $(BUILD_DIR)/6_scan.odb
cts: $(BUILD_DIR)/7_cts.odb

$(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR):
	mkdir -p $@

# synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/settings.mk | $(BUILD_DIR) $(REPORTS_DIR) $(LOGS_DIR)
	$(YOSYS) -l $(LOGS_DIR)/1_synth.log -c flow/synth.tcl

# floorplan: core from the netlist, scan flops, macros, pins, taps
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl \
    flow/floorplan.tcl flow/scan_swap.py flow/macros.py flow/pins.py flow/taps.tcl
	$(OPENROAD) -log $(LOGS_DIR)/2_1_floorplan.log flow/floorplan.tcl
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/2_2_scan_swap.log flow/scan_swap.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/2_3_macros.log flow/macros.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/2_4_pins.log flow/pins.py
	$(OPENROAD) -log $(LOGS_DIR)/2_5_taps.log flow/taps.tcl

# power grid
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAGE_COMMON) flow/pdn.tcl
	$(OPENROAD) -log $(LOGS_DIR)/3_pdn.log flow/pdn.tcl

# global placement, the end of the CI flow
$(BUILD_DIR)/4_gpl.odb: $(BUILD_DIR)/3_pdn.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl flow/gpl.tcl
	$(OPENROAD) -log $(LOGS_DIR)/4_gpl.log flow/gpl.tcl

# repair, detailed placement and reports
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_gpl.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl \
    flow/place.tcl flow/reports.tcl flow/image.tcl
	$(OPENROAD) -log $(LOGS_DIR)/5_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS_DIR)/5_image.log flow/image.tcl

# scan groups by quadrant, then chains by location
$(BUILD_DIR)/6_scan.odb: $(BUILD_DIR)/5_place.odb flow/settings.mk flow/scan_groups.py flow/scan_stitch.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/6_1_scan_groups.log flow/scan_groups.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/6_2_scan_stitch.log flow/scan_stitch.py

# clock tree, then setup and hold repair at both corners
$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_scan.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl flow/cts.tcl
	$(OPENROAD) -log $(LOGS_DIR)/7_cts.log flow/cts.tcl

# shift simulation through every chain
scan-sim: $(BUILD_DIR)/6_scan.odb
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/6_scan.v --chains $(BUILD_DIR)/scan_chains.txt --work $(BUILD_DIR)/scan_sim

ci-flow: $(BUILD_DIR)/4_gpl.odb

clean-flow:
	rm -rf $(BUILD_DIR)/[0-9]_* $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.* $(BUILD_DIR)/bumps.csv \
	  $(BUILD_DIR)/abc.constr $(REPORTS_DIR) $(LOGS_DIR)

# reference model and generated cases
model:
	python3 model/check_model.py
	python3 model/gen_cases.py --check

# four-state reset simulation
four-state:
	python3 scripts/four_state_sim.py

# landing checks
test:
	bash .ci/run
