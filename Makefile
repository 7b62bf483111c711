# rondavel_mrg implementation flow
include flow/settings.mk

# Stages read the previous stage's file and write their own, so each can be
# rerun alone. Clock tree, routing and the final views follow place.

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -python
YOSYS := yosys -q

STAGE_COMMON := flow/settings.mk flow/libraries.tcl

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
CLOCK_REPORTS := $(foreach mode,$(VIEW_MODES),$(addprefix clock-report-$(mode)-,$(VIEW_CORNERS)))

.PHONY: synth floorplan pdn gpl place scan tree cts grt route eco eco-repair final gds views scan-sim ci-flow clean-flow test model \
  four-state key-row-check signoff signoff-run vt-share floorplan-rules chain-rules scan-sim-final ir-check scan-en-check \
  $(CLOCK_REPORTS) hold-cells hold-causes release layout-image ring-status-sim shift-group-check
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
gpl: $(BUILD_DIR)/4_gpl.odb
place: $(BUILD_DIR)/5_place.odb
scan: $(BUILD_DIR)/6_scan.odb
tree: $(BUILD_DIR)/7_1_tree.odb
cts: $(BUILD_DIR)/7_cts.odb
grt: $(BUILD_DIR)/8_1_grt.odb
route: $(BUILD_DIR)/8_route.odb
eco: $(BUILD_DIR)/8_3_eco_ports.odb
eco-repair: $(BUILD_DIR)/8_2_eco_placed.odb
final: $(BUILD_DIR)/9_final.odb
gds: $(BUILD_DIR)/9_final.gds
views: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) $(VIEWS_DIR)/$(DESIGN).lef \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(mode).sdc) \
  $(VIEWS_DIR)/scan_chains.txt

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
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb $(STAGE_COMMON) flow/pdn.tcl flow/pdn_grid.tcl
	$(OPENROAD) -log $(LOGS_DIR)/3_pdn.log flow/pdn.tcl

# global placement, the end of the CI flow
$(BUILD_DIR)/4_gpl.odb: $(BUILD_DIR)/3_pdn.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl flow/gpl.tcl
	$(OPENROAD) -log $(LOGS_DIR)/4_gpl.log flow/gpl.tcl

# repair, detailed placement and reports
$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/4_gpl.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl \
    flow/place.tcl flow/reports.tcl flow/image.tcl
	$(OPENROAD) -log $(LOGS_DIR)/5_place.log flow/place.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS_DIR)/5_image.log flow/image.tcl

# scan groups by quadrant, clock gates copied per leaf, then chains leaf by leaf
$(BUILD_DIR)/6_scan.odb: $(BUILD_DIR)/5_place.odb flow/settings.mk flow/scan_groups.py flow/clock_leaves.py flow/scan_stitch.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/6_1_scan_groups.log flow/scan_groups.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/6_2_clock_leaves.log flow/clock_leaves.py
	$(OPENROAD_PYTHON) -log $(LOGS_DIR)/6_3_scan_stitch.log flow/scan_stitch.py

$(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/6_scan.odb

# clock tree, then setup and hold repair at both corners, and a balance on a
# global route with the hold cells in place
$(BUILD_DIR)/7_1_tree.odb: $(BUILD_DIR)/6_scan.odb $(FLOW_SDC) $(STAGE_COMMON) flow/constraints.tcl flow/design_setup.tcl flow/cts.tcl \
    flow/cts_upper.tcl flow/cts_padding.tcl flow/cts_balance.tcl flow/cts_route_balance.tcl flow/routed_padding.tcl
	$(OPENROAD) -log $(LOGS_DIR)/7_1_tree.log flow/cts.tcl
	BALANCE_INPUT=7_1_1_tree BALANCE_OUTPUT=7_1_tree BALANCE_ROUNDS=$(CTS_ROUTED_PAD_ROUNDS) BALANCE_PAD_PREFIX=r \
	  BALANCE_SLEW_LIMIT_PS=0 $(OPENROAD) -log $(LOGS_DIR)/7_1_route_balance.log flow/cts_route_balance.tcl

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_1_tree.odb $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(STAGE_COMMON) flow/modes.tcl \
    flow/design_setup.tcl flow/cts_repair.tcl flow/cts_hold.tcl flow/constraints.tcl flow/cts_padding.tcl \
    flow/routed_padding.tcl flow/cts_route_balance.tcl flow/eco_clock_leaves.tcl
	$(OPENROAD) -log $(LOGS_DIR)/7_2_cts_repair.log flow/cts_repair.tcl
	HOLD_MODE=shift HOLD_INPUT=7_2_repair HOLD_OUTPUT=7_3_shift $(OPENROAD) -log $(LOGS_DIR)/7_3_hold_shift.log flow/cts_hold.tcl
	HOLD_MODE=capture HOLD_INPUT=7_3_shift HOLD_OUTPUT=7_4_capture $(OPENROAD) -log $(LOGS_DIR)/7_4_hold_capture.log flow/cts_hold.tcl
	HOLD_MODE=func HOLD_INPUT=7_4_capture HOLD_OUTPUT=7_5_func $(OPENROAD) -log $(LOGS_DIR)/7_5_hold_func.log flow/cts_hold.tcl
	BALANCE_INPUT=7_5_func BALANCE_OUTPUT=7_cts BALANCE_ROUNDS=$(POST_HOLD_PAD_ROUNDS) BALANCE_PAD_PREFIX=h \
	  BALANCE_SLEW_LIMIT_PS=$(POST_HOLD_SLEW_LIMIT_PS) $(OPENROAD) -log $(LOGS_DIR)/7_6_route_balance.log flow/cts_route_balance.tcl

# global route with repair, a clock balance and antennas, then detailed route
$(BUILD_DIR)/8_1_grt.odb: $(BUILD_DIR)/7_cts.odb $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(STAGE_COMMON) flow/modes.tcl \
    flow/design_setup.tcl flow/global_route.tcl flow/cts_padding.tcl flow/routed_padding.tcl flow/eco_clock_leaves.tcl
	$(OPENROAD) -log $(LOGS_DIR)/8_1_grt.log flow/global_route.tcl

$(BUILD_DIR)/8_route.odb: $(BUILD_DIR)/8_1_grt.odb $(STAGE_COMMON) flow/detail_route.tcl
	$(OPENROAD) -log $(LOGS_DIR)/8_2_route.log flow/detail_route.tcl

# timing ECO on the routed database with extracted parasitics: slow clock
# leaf buffers sized, the electrical repair with the test enables freed,
# setup by sizing, hold in every mode at SS and FF, then incremental routing
# and a check on a new extraction. Two targets, so that the routing can be
# taken again without the repair.
# The margins stand here rather than in flow/settings.mk, which every stage
# reads. Setup: the gap between the ECO's extraction and sign-off's; hold:
# the same gap and the margin kept for flat timing at the chip.
# LEAF_SPLITS=1 splits the late or slow gate copies' leaves (off: see the
# clock step in flow/eco_timing.tcl).
LEAF_SPLITS ?= 0
ECO_MARGINS := SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=5 CLOCK_SLEW_TARGET_PS=52 LEAF_SPLITS=$(LEAF_SPLITS)
$(BUILD_DIR)/8_2_eco_placed.odb: $(BUILD_DIR)/8_route.odb $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(STAGE_COMMON) \
    flow/design_setup.tcl flow/eco_common.tcl flow/eco_timing.tcl flow/eco_timing_modes.tcl flow/eco_clock_leaves.tcl \
    flow/spef_drop_nets.py
	$(ECO_MARGINS) $(OPENROAD) -log $(LOGS_DIR)/8_2_eco.log flow/eco_timing.tcl

# the repaired database routed again from its global route, extracted and
# timed
$(BUILD_DIR)/8_2_eco.odb: $(BUILD_DIR)/8_2_eco_placed.odb $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(STAGE_COMMON) \
    flow/eco_common.tcl flow/eco_route.tcl flow/eco_timing_modes.tcl
	$(ECO_MARGINS) $(OPENROAD) -log $(LOGS_DIR)/8_2_eco_stage_route.log flow/eco_route.tcl

# Slow clock leaf pins at TT get a buffer at their far cluster or beside
# their driver, nets with pins over the slew limit a buffer at those pins'
# median, hold is repaired, and every signal net is routed again from its
# global route (flow/eco_clock_buffers.tcl). The target takes the pins over sign-off's
# 60 ps, less 0.5 ps: in run 13 a target of 56 ps also buffered a far flop
# at 59.3 ps, which became the latest clock sink, 14.5 ps later. The stage
# times the same extraction as sign-off. Far loads lie beyond the latency
# budget's leaf extent of 24 um.
$(BUILD_DIR)/8_3_eco_clock.odb $(BUILD_DIR)/8_3_eco_clock.spef &: $(BUILD_DIR)/8_2_eco.odb $(FLOW_SDC) $(SHIFT_SDC) \
    $(CAPTURE_SDC) $(STAGE_COMMON) flow/design_setup.tcl flow/eco_common.tcl flow/eco_clock_buffers.tcl \
    flow/eco_clock_leaves.tcl flow/eco_timing_modes.tcl
	CLOCK_BUFFER_SLEW_PS=59.5 CLOCK_FAR_UM=24 HOLD_MARGIN_PS=5 $(OPENROAD) -log $(LOGS_DIR)/8_3_eco_clock.log \
	  flow/eco_clock_buffers.tcl

# Vt swaps on that result, timed on its own extraction: the swaps keep every
# cell's outline and pins, so nothing is routed again (flow/eco_vt.tcl).
# Setup margin: sign-off's extraction of the same wires gave the same slack
# in run 12. Hold target: endpoints under 1 ps get a slower Vt on their
# path, where setup allows.
VT_MARGINS := VT_SETUP_MARGIN_PS=5 HOLD_MARGIN_PS=5 VT_HOLD_TARGET_PS=1
$(BUILD_DIR)/8_3_eco_vt.odb: $(BUILD_DIR)/8_3_eco_clock.odb $(BUILD_DIR)/8_3_eco_clock.spef $(FLOW_SDC) $(SHIFT_SDC) \
    $(CAPTURE_SDC) $(STAGE_COMMON) flow/eco_common.tcl flow/eco_vt.tcl flow/eco_timing_modes.tcl
	$(VT_MARGINS) $(OPENROAD) -log $(LOGS_DIR)/8_3_eco_vt.log flow/eco_vt.tcl

# A port whose only cell is a buffer more than PORT_BUFFER_UM from its pin
# gets that buffer moved next to the pin, so that the timing abstract's
# lumped pin load is the block's own wire (flow/eco_port_buffers.tcl). The
# limit stands above the 11.4 um of the farthest port cell that run 24 left
# in place; rd_valid's buffer lay at 64.9 um.
$(BUILD_DIR)/8_3_eco_ports.odb $(BUILD_DIR)/8_3_eco_ports.spef &: $(BUILD_DIR)/8_3_eco_vt.odb \
    $(BUILD_DIR)/8_3_eco_clock.spef $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(STAGE_COMMON) flow/eco_common.tcl \
    flow/eco_port_buffers.tcl flow/eco_timing_modes.tcl
	PORT_BUFFER_UM=15 $(OPENROAD) -log $(LOGS_DIR)/8_3_eco_ports.log flow/eco_port_buffers.tcl

# port nets named after their ports again on the routed database
# The final database reads the timing ECO's result with its Vt swaps and
# port buffers; ECO=0 takes the detailed route without them, for a look at
# what they changed.
ECO ?= 1
PORT_NETS_INPUT := $(BUILD_DIR)/$(if $(filter 1,$(ECO)),8_3_eco_ports.odb,8_route.odb)
$(BUILD_DIR)/8_4_port_nets.odb: $(PORT_NETS_INPUT) flow/eco_port_nets.tcl
	PORT_NETS_INPUT=$(PORT_NETS_INPUT) $(OPENROAD) -log $(LOGS_DIR)/8_4_port_nets.log flow/eco_port_nets.tcl

# fill, supply connections, DEF and netlist
$(BUILD_DIR)/9_final.odb $(BUILD_DIR)/9_final.def $(BUILD_DIR)/9_final.v &: $(BUILD_DIR)/8_4_port_nets.odb $(STAGE_COMMON) flow/final.tcl
	ROUTED_DB=$(BUILD_DIR)/8_4_port_nets.odb $(OPENROAD) -log $(LOGS_DIR)/9_1_final.log flow/final.tcl

# stream out with the platform's cell layouts
$(BUILD_DIR)/9_final.gds: $(BUILD_DIR)/9_final.def $(STAGE_COMMON) flow/gds.py
	python3 flow/gds.py $(BUILD_DIR)/9_final.def $@

# timing abstract and parasitics, one session a corner, and the abstract LEF
# The first session of a corner extracts the SPEF and measures the slews of
# the SDC's driving cells at the inputs. Each mode then has a session of its
# own at each corner, which reads both.
$(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD_DIR)/views_work/port_slews_%.tcl &: $(BUILD_DIR)/9_final.odb \
    $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) $(STAGE_COMMON) flow/views.tcl
	VIEW_MODES="$(VIEW_MODES)" VIEW_CORNER=$* $(OPENROAD) -log $(LOGS_DIR)/9_3_parasitics_$*.log flow/views.tcl

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views_work/port_slews_$(corner).tcl)

$(VIEWS_DIR)/$(DESIGN)_func_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD_DIR)/views_work/port_slews_%.tcl constraints/func.sdc flow/views.tcl
	VIEW_MODE=func VIEW_CORNER=$* $(OPENROAD) -log $(LOGS_DIR)/9_3_views_func_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD_DIR)/views_work/port_slews_%.tcl constraints/shift.sdc flow/views.tcl
	VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) -log $(LOGS_DIR)/9_3_views_shift_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN)_capture_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(BUILD_DIR)/views_work/port_slews_%.tcl constraints/capture.sdc flow/views.tcl
	VIEW_MODE=capture VIEW_CORNER=$* $(OPENROAD) -log $(LOGS_DIR)/9_3_views_capture_$*.log flow/views.tcl

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/9_final.odb flow/abstract.tcl
	$(OPENROAD) -log $(LOGS_DIR)/9_4_abstract.log flow/abstract.tcl

# netlists without and with the physical-only cells
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v &: $(BUILD_DIR)/9_final.odb flow/netlists.tcl
	$(OPENROAD) -log $(LOGS_DIR)/9_5_netlists.log flow/netlists.tcl

# constraints as signed off, and the scan chains
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The delivered shift constraints add the relation between stagger groups for the top.
$(VIEWS_DIR)/shift.sdc: constraints/shift.sdc constraints/shift_groups.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_DIR)/scan_chains.txt: $(BUILD_DIR)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# Liberty abstracts against the block, port by port, in every mode at every corner
.PHONY: abstract-check views-commit
ABSTRACT_CHECK_DIR ?= $(CURDIR)/build/abstract_check
ABSTRACT_CHECK_RUNS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

abstract-check: $(addprefix abstract-check-,$(ABSTRACT_CHECK_RUNS))
	ROLE=compare MODES="$(VIEW_MODES)" CORNERS="$(VIEW_CORNERS)" WORK_DIR=$(ABSTRACT_CHECK_DIR) \
	  $(OPENROAD) scripts/abstract_check.tcl

.PHONY: $(addprefix abstract-check-,$(ABSTRACT_CHECK_RUNS))
$(addprefix abstract-check-,$(ABSTRACT_CHECK_RUNS)): abstract-check-%: views
	mkdir -p $(ABSTRACT_CHECK_DIR)
	ROLE=block MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) WORK_DIR=$(ABSTRACT_CHECK_DIR) \
	  DATABASE=$(BUILD_DIR)/9_final.odb SPEF=$(VIEWS_DIR)/$(DESIGN)_$(lastword $(subst _, ,$*)).spef \
	  $(OPENROAD) -log $(ABSTRACT_CHECK_DIR)/$*_block.log scripts/abstract_check.tcl
	ROLE=abstract MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) WORK_DIR=$(ABSTRACT_CHECK_DIR) \
	  ABSTRACT=$(VIEWS_DIR)/$(DESIGN)_$*.lib ABSTRACT_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	  $(OPENROAD) -log $(ABSTRACT_CHECK_DIR)/$*_abstract.log scripts/abstract_check.tcl

# committed views: the abstract LEF and the Liberty abstracts, copied as built
COMMITTED_VIEWS := $(VIEWS_DIR)/$(DESIGN).lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

views-commit: $(COMMITTED_VIEWS)
	for view in $^; do head -n 1 $$view | grep -q 'generated, do not edit' || { echo "$$view has no generator line"; exit 1; }; done
	mkdir -p views
	cp $^ views/

# sign-off and the project's own checks
# Each check is a target of its own, so make -k runs every one and the
# target fails at the end if any one failed.
SIGNOFF_CHECKS := signoff-run $(CLOCK_REPORTS) vt-share floorplan-rules chain-rules \
  scan-sim-final four-state key-row-check ring-status-sim shift-group-check ir-check scan-en-check \
  hold-cells abstract-check

signoff: gds views $(CURDIR)/build/macro_views/fakeram7_64x256.lib
	$(MAKE) -k $(SIGNOFF_CHECKS)

# typical SRAM views without internal power, which power.macro_mw replaces
$(CURDIR)/build/macro_views/fakeram7_64x256.lib: scripts/macro_power_view.py
	python3 scripts/macro_power_view.py $(CURDIR)/build/macro_views

signoff-run:
	signoff run signoff/$(DESIGN).toml --record -j $(THREADS)

# release bars, in a folder of its own: nothing may be open
release: gds views $(CURDIR)/build/macro_views/fakeram7_64x256.lib
	signoff run signoff/$(DESIGN).toml --release --out build/signoff/release -j $(THREADS)

# clock insertion and skew by mode and corner on the extracted layout
$(CLOCK_REPORTS): clock-report-%:
	MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) DATABASE=$(BUILD_DIR)/9_final.odb \
	  SPEF=$(VIEWS_DIR)/$(DESIGN)_$(lastword $(subst -, ,$*)).spef \
	  $(OPENROAD) -log $(LOGS_DIR)/clock_report_$*.log scripts/clock_report.tcl

# picture of the routed layout for the README
layout-image: $(PORT_NETS_INPUT)
	IMAGE_RESOLUTION=0.45 IMAGE_DB=$(PORT_NETS_INPUT) IMAGE_OUT=$(CURDIR)/doc/images/routed_12_runs.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS_DIR)/layout_image.log flow/image.tcl

# hold cells by endpoint class after the tree and on the final layout
hold-cells:
	openroad -no_init -no_splash -exit -python scripts/hold_cells.py $(BUILD_DIR)/7_cts.odb
	openroad -no_init -no_splash -exit -python scripts/hold_cells.py $(BUILD_DIR)/9_final.odb

# hold endpoints under the repair margin by kind of path, on the database
# that each mode's hold repair reads (a diagnostic: it prints counts)
hold-causes:
	HOLD_MODE=func HOLD_INPUT=7_1_tree CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt SLACK_MAX=$(HOLD_MARGIN_PS) \
	  CAUSES_OUT=$(REPORTS_DIR)/hold_causes_func.txt $(OPENROAD) -log $(LOGS_DIR)/hold_causes_func.log scripts/hold_causes.tcl
	HOLD_MODE=capture HOLD_INPUT=7_3_shift CHAIN_FILE=$(BUILD_DIR)/scan_chains.txt SLACK_MAX=$(HOLD_MARGIN_PS) \
	  CAUSES_OUT=$(REPORTS_DIR)/hold_causes_capture.txt $(OPENROAD) -log $(LOGS_DIR)/hold_causes_capture.log scripts/hold_causes.tcl

vt-share:
	python3 scripts/vt_share.py $(BUILD_DIR)/9_final.def

floorplan-rules:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD_DIR)/9_final.odb --floorplan $(BUILD_DIR)/2_floorplan.odb

chain-rules:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD_DIR)/9_final.odb --floorplan $(BUILD_DIR)/2_floorplan.odb --chains

scan-sim-final: $(BUILD_DIR)/9_final.v
	python3 scripts/scan_shift_sim.py --netlist $(BUILD_DIR)/9_final.v --chains $(BUILD_DIR)/scan_chains.txt \
	  --work $(BUILD_DIR)/scan_sim_final

# The bump points are generated again from the final grid and must equal
# the committed ones that the sign-off configuration reads.
ir-check:
	$(MAKE) -k -f scripts/power.mk ir-func ir-shift DATABASE=$(BUILD_DIR)/9_final.odb IR_DIR=$(BUILD_DIR)/ir \
	  SOURCES=$(BUILD_DIR)/ir/power_sources.toml
	diff -I '^# generated' signoff/power_sources.toml $(BUILD_DIR)/ir/power_sources.toml

scan-en-check:
	$(MAKE) -k -f scripts/scan_en.mk scan-en-check scan-capture-sim DATABASE=$(BUILD_DIR)/9_final.odb \
	  SPEF_SS=$(VIEWS_DIR)/$(DESIGN)_SS.spef SPEF_FF=$(VIEWS_DIR)/$(DESIGN)_FF.spef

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

# status crossing of the ring, with one status path delayed against the others
ring-status-sim:
	mkdir -p $(BUILD_DIR)/ring_status
	iverilog -g2012 -s ring_status_tb -o $(BUILD_DIR)/ring_status/sim.vvp rtl/mrg_pkg.sv rtl/mrg_sync.sv \
	  rtl/mrg_clock_gate.sv rtl/mrg_ring.sv tb/kit_cell_models.sv tb/ring_status_tb.sv
	vvp -n $(BUILD_DIR)/ring_status/sim.vvp | tee $(BUILD_DIR)/ring_status/sim.log
	grep -q '^RING STATUS PASS' $(BUILD_DIR)/ring_status/sim.log

# shift constraints between stagger groups, on a two-flop link for each pair of groups
shift-group-check: $(VIEWS_DIR)/shift.sdc
	SDC=$(VIEWS_DIR)/shift.sdc WORK_DIR=$(BUILD_DIR)/shift_group_check sta -no_init -no_splash -exit scripts/shift_group_check.tcl

# one read a cycle on each key-bank row, over the bench runs
key-row-check:
	python3 scripts/key_row_check.py --work $(CURDIR)/build/key_row_check

# landing checks
test:
	bash .ci/run
