# Island-CWB settings for OpenROAD-flow-scripts

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = island_cwb
export DESIGN_NICKNAME = island_cwb

# Design
ENTRIES ?= 64
SRAM_DEPTH := $(shell test $(ENTRIES) -gt 64 && echo 128 || echo 64)
export SRAM_MACRO = fakeregfile_$(SRAM_DEPTH)x64
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = ENTRIES $(ENTRIES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/island_cwb.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner. Every later stage loads both corners, with the
# macro's one typical view in each list.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and the
# generic ABC pass are left out, because they cost delay on this kit.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 938

# Floorplan
# The outline follows from the specified 52% utilization of the core by standard
# cells, taps and SRAMs (specification, "Outline at release 1.1"). The routed
# layout of release 1.0 (fourth full pass) has 7,642.5 um2 of standard cells,
# 93.7 um2 of taps and 2,106.7 um2 of SRAM, 9,842.9 um2 in all, of which the tree
# and the repairs after placement added 899.8 um2. At 52% that asks for a core of
# 18,929 um2. With 445 rows of 0.27 um (120.15 um), 2,917 sites of 0.054 um
# (157.518 um) come nearest: 18,925.8 um2, or 52.01%. A margin of 38 sites
# (2.052 um) and 8 rows (2.16 um) on each side for the pins makes the die
# 161.622 x 124.47 um (20,117 um2), at 1.298:1.
export DIE_AREA = 0 0 161.622 124.47
export CORE_AREA = 2.052 2.16 159.57 122.31
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/passthru.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)

# Clock tree and repair
export HOLD_SLACK_MARGIN = 10
# Added to the hold margin of paths from the inputs in shift mode, in the repair
# after the tree (hold_repair.tcl) and in the ECO (eco.tcl). In the second full
# pass, a South input path read 7.9 ps better after the tree than at sign-off,
# and the ECO's own extraction 6.5 ps better than sign-off's.
export SHIFT_PORT_HOLD_MARGIN = 8
# The first full pass left 17 to 25 pins up to 2.7 ps over Liberty's 320 ps slew
# limit at sign-off: repair now aims 10% inside the slew and capacitance limits.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# The first full pass built the whole tree of BUFx24 in LVT, the first Vt named. In
# SLVT each of its five to nine levels is faster; the 700 or so tree buffers are
# about 1.5% of the cells, against the 32% SLVT limit.
export CTS_BUF_LIST = BUFx24_ASAP7_75t_SL
# The tree builder's own clustering chose 50 um clusters of 20 sinks, and the leaf
# wires then gave 13 register clock pins more than sign-off's 60 ps of slew at the
# typical corner (up to 72 ps at global route).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_SL
# Leaves are sized by load after the tree (clock_tree.tcl). At the tree, release 1.2's
# worst register clock pin read 49.7 ps at the slow corner and 53.9 ps at the typical
# corner on the routed layout, against sign-off's 60 ps there, so a leaf may shrink
# while its pins stay within 42 ps.
export CTS_LEAF_BUFFERS = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_LEAF_SLEW = 42
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# SDC_FILE is unset after synthesis, and the tree step reads the SDC again.
export PROJECT_SDC_FILE = $(SDC_FILE)

# Routing and final reports
# The stock repair after global routing would again see both corners in one
# session, with the clk_half hold misses that hold_repair.tcl avoids, so it is left
# out. Slew and capacitance are repaired on global-route parasitics in
# route_repair.tcl, and what remains after routing goes to the threshold-voltage
# ECO (eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# Threshold-voltage ECO after routing (eco.tcl), on extracted parasitics and so
# with a smaller hold margin than the repairs before it
export ECO_HOLD_MARGIN = 5
# A cell is slowed for hold only where setup at SS has this much room
export ECO_SETUP_ROOM = 60
# Setup is mended to this margin at SS, in rounds until no endpoint is under it,
# because a swap for one endpoint changes the loads on the paths of others
export ECO_SETUP_MARGIN = 3
# Setup slack that leakage recovery (leakage_recovery.tcl) keeps at SS, in func
# and in shift, on every path through a cell that it moves to a slower threshold
# voltage. Thousands of paths end near it, where the ECO left a few near zero, so
# it stays well above the 6.5 ps by which the ECO's extraction and sign-off's
# differed on the second full pass.
export LEAKAGE_MARGIN = 30

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_parasitics.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_figures.tcl
