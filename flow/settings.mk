# Flow settings for rondavel_mrg, grouped by stage

export DESIGN := rondavel_mrg
export RUNS ?= 12
export BUILD_DIR := $(CURDIR)/build/$(DESIGN)
export REPORTS_DIR := $(BUILD_DIR)/reports
export LOGS_DIR := $(BUILD_DIR)/logs
export FLOW_DIR := $(CURDIR)/flow
export THREADS ?= 8

# platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAMES := fakeram7_64x256 fakeram7_128x64
export MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
export SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

stdcell_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# All three Vt flavours at SS (setup) and FF (hold). The macros have one
# typical view, which serves both corners under a 10% derate.
export SLOW_LIBS := $(call stdcell_libs,SS,LVT RVT SLVT) $(MACRO_LIBS)
export FAST_LIBS := $(call stdcell_libs,FF,LVT RVT SLVT) $(MACRO_LIBS)

# Cells kept out of every stage. The x1p and xp drives are weak and crowd
# the pins; DFFHQx4 has no scan twin.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

# synthesis
export RTL_FILES ?= rtl/mrg_pkg.sv $(filter-out rtl/mrg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_VT := LVT
export SYNTH_LIBS := $(call stdcell_libs,SS,$(SYNTH_VT))
export SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(SYNTH_VT)_SS_nldm_220123.lib
export SYNTH_KIT_LIBS := $(call stdcell_libs,SS,LVT RVT SLVT)
export SYNTH_CLOCK_PS := 1176
export TIE_HI := TIEHIx1_ASAP7_75t_L H
export TIE_LO := TIELOx1_ASAP7_75t_L L
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9
export LCU_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# constraints
export FLOW_SDC ?= $(if $(wildcard constraints/func.sdc),$(CURDIR)/constraints/func.sdc,$(BUILD_DIR)/standin/func.sdc)
export SHIFT_SDC := $(CURDIR)/constraints/shift.sdc
export CAPTURE_SDC := $(CURDIR)/constraints/capture.sdc

# floorplan
export SITE := asap7sc7p5t
export CORE_UTILIZATION := 0.53
export CORE_ASPECT := 1.5
export CORE_MARGIN := 4.32
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 20
export MACRO_ROW_HALO := 1.0

# placement
export PORT_BUFFER := BUFx4f_ASAP7_75t_L
export PLACE_DENSITY := 0.62
# Timing-driven passes rebuffer this share of the nets. The default 10 took
# over ten minutes a pass at 90,000 cells.
export TIMING_NETS_PCT := 3
export SETUP_MARGIN_PS := 0
# Hold margin over placement and global-route parasitics, for the gap to
# extraction and flat timing at the chip
export HOLD_MARGIN_PS := 10

# clock tree
# From the tree on, clock nets get M5 to M7 and are estimated on M6
# (horizontal) and M5 (vertical). The global router keeps that range for
# the nets between tree cells only: the leaf nets, from gate copies and
# leaf buffers to the flops, lie on M2 to M4 like signals (run 20). The
# H-tree splits the core in two at each
# level, along x at a quarter and an eighth of its width, along y at an
# eighth of its height and along x at a sixteenth, down to 16 tap points.
# Clusters of up to 16 leaves within 40 um hang on the nearest tap point,
# which has one tap buffer for every five of them.
export CLOCK_ROUTING_LAYERS := M5-M7
export CLOCK_WIRE_LAYERS := M6 M5
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_HTREE_BUFFERS := BUFx16f_ASAP7_75t_SL
export CTS_HTREE_SPLITS := x:4 x:8 y:8 x:16
export CTS_TAP_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_TAP_CLUSTERS := 5
export CTS_CLUSTER_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 16
export CTS_CLUSTER_DIAMETER := 40
# Leaves: each clock gate copy drives at most 16 flops within 40 um (half
# perimeter), about 40 ps of slew at TT. Flops without a gate get a leaf
# buffer of similar delay. A pad is a cell of the padded node's own kind
# (the leaf buffer for a gate copy), first counted at CTS_PAD_STEP_PS and
# then at its measured delay.
export CTS_GATE_CELL := ICGx5_ASAP7_75t_SL
export CTS_LEAF_SINKS := 16
export CTS_LEAF_SPAN_UM := 40
export CTS_LEAF_BUFFER := BUFx6f_ASAP7_75t_SL
export CTS_MACRO_BUFFER := BUFx6f_ASAP7_75t_SL
export CTS_PAD_STEP_PS := 18
export CTS_PAD_TOLERANCE_PS := 6
export CTS_ROUTED_PAD_ROUNDS := 3
# After the hold repair, the tree is balanced once more on a global route
# with the hold cells in place, which sends a few run-queue leaves round
# congestion. First every driver of a clock pin over the slew limit (SS,
# global route) gets a larger buffer or, for a gate copy, is split in two;
# then one round of pad removal and padding. A second round removed and
# added about 450 pads for 0.2 ps (run 20). The limit at SS stands for
# the 52 ps at TT that the tree is judged on (the worst leaf read 79.0 ps
# at SS and 65.5 ps at TT). The routing stage routes the design anew and
# does the same at the end of its repair (GRT_PAD_ROUNDS).
export POST_HOLD_PAD_ROUNDS := 1
export POST_HOLD_SLEW_LIMIT_PS := 60
export GRT_PAD_ROUNDS := 1

# routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_ROUTING_LAYER := M4
export GRT_ADJUST_M2 := 0.5
export GRT_ADJUST_M3 := 0.3
export GRT_ADJUST_UPPER := 0.15
export GRT_SLEW_MARGIN_PCT := 25
export GRT_SETUP_MARGIN_PS := 40
