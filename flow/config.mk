# Cliffrose-MDE flow settings

export MDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = mde_top
export DESIGN_NICKNAME = mde

# Sources
MDE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MDE_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(MDE_ROOT)/,$(MDE_FILES))
export SDC_FILE = $(MDE_ROOT)/constraints/mde_flow.sdc
export MDE_SDC = $(SDC_FILE)

# Macros
MDE_MACROS = fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MDE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MDE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT and SLVT is left to repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(MDE_ROOT)/flow/rc.tcl
export NUM_CORES ?= 8

# Skip the flow's metric reports, which take minutes a stage at this size. The hooks report slack and run the checks.
export SKIP_REPORT_METRICS = 1

# Synthesis
# The stock adder map and Yosys's own ABC pass give slower arithmetic at this period, so both are left out.
export SYNTH_HDL_FRONTEND = slang
# Arrays are mapped to flip-flops and state registers keep their encoding, so that flops keep the RTL's names.
export SYNTH_CANONICALIZE_TCL = $(MDE_ROOT)/flow/synth_canonicalize.tcl

# Keep every module, so that synthesis never merges the per-lane copies of the broadcast and stall registers
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^create_clock .*-period \([0-9.]*\) .*core_clk.*/\1/p' $(MDE_ROOT)/constraints/mde_func.sdc)
export POST_SYNTH_TCL = $(MDE_ROOT)/flow/synth_checks.tcl

# Floorplan
# Outline sized from the synthesized area of run r17 at 54% starting utilization and 4:1
export MDE_START_UTILIZATION = 54
export DIE_AREA = 0 0 457.920 116.100
export CORE_AREA = 1.080 1.080 456.840 115.020
# Drop the synthesis buffers at the floorplan, which also skips the flow's repair there.
# That repair has no placement to go on and spends its time on threshold swaps that raise the SLVT share.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MDE_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(MDE_ROOT)/flow/scan_swap.tcl
export POST_PDN_TCL = $(MDE_ROOT)/flow/floorplan_checks.tcl

# Placement
export PLACE_DENSITY = 0.66
# Timing-driven global placement stalled in its first resizer pass at this size (run r02), so placement is wirelength and routability driven.
export GPL_TIMING_DRIVEN = 0
export MDE_SCAN_CHAINS = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(MDE_ROOT)/flow/global_place_post.tcl
export MDE_PLACE_REPAIR ?= 1
export POST_DETAIL_PLACE_TCL = $(MDE_ROOT)/flow/place_checks.tcl

# Clock tree
# Repair runs in POST_CTS_TCL, after the constraints are read again against the built tree.
# The hold margin (ps) leaves room for what flat timing at the top adds to the block's own hold, about 4 to 6 ps.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Tree structure
# BUFx12f drives the trunk along the 456 um long axis, and the leaves are clusters of at most 24 registers within 20 um,
# which keeps a leaf net under about 30 fF so that a BUFx4 or larger meets the clock slew limit at the slow corner.
# Clock gates get as many buffer levels above them as the registers beside them, because the routing trial's 116.6 ps
# of skew ran from an ungated lane register to one behind a row clock gate. CTS_ARGS replaces the single settings.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -distance_between_buffers 60 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 20 -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Sink balancing after the tree (flow/cts_balance.tcl): sinks more than the window (ps) before the latest one get a
# buffer a round while they lack more than half a step (ps), about the delay of the buffer and its wire at the slow
# corner. The buffer is the leaves' BUFx8: in run r13 BUFx4 balancing buffers in front of up to 24 registers gave
# their clock pins 59 to 66 ps of slew at the typical corner, against a limit of 60.
export MDE_BALANCE_WINDOW = 40
export MDE_BALANCE_STEP = 30
export MDE_BALANCE_ROUNDS = 10
export MDE_BALANCE_BUFFER = BUFx8_ASAP7_75t_L
# Registers of these clock domains that lie farther than the distance (um) from the median of their domain's registers
# move to it before the tree is built (flow/cts_pre.tcl).
export MDE_GATHER_CLOCKS = ring_clk
export MDE_GATHER_DISTANCE = 60
export PRE_CTS_TCL = $(MDE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(MDE_ROOT)/flow/cts_post.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Timing is repaired after placement and after the tree, so the global router's own repair is left out.
# On 170,000 cells it would repair setup from the start again, and its hold repair can stall as the tree's did in run r05.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(MDE_ROOT)/flow/grt_pre.tcl
# Clock nets whose far loads lag their driver by more than this (ps, slow corner, global-route parasitics) get a copy
# of the driver at those loads (flow/clock_split.tcl).
export POST_GLOBAL_ROUTE_TCL = $(MDE_ROOT)/flow/grt_post.tcl
# In run r27 a lag of 30.9 ps on u_intra's choice clock, read on the global-route estimate, split off 40 sinks that
# then came 36 ps before every other sink on the fitted estimate, and the gate read 90.7 ps of skew against 55 ps
# after the tree. The detours that the split is for lagged 80 to 120 ps (run r09).
export MDE_CLOCK_SPLIT_LAG = 35
# Margins of the repair at global routing, slew in percent and setup in ps. In run r17 that repair left 2 setup
# endpoints at -0.8 ps and no slew miss on global-route estimates, and the extraction after detailed routing gave
# setup -31.5 ps on 50 endpoints and 144 slew misses. In run r19 a 10% slew margin left 16 misses on the extraction,
# up to 339.5 ps against the limit of 320, so those nets read 18% slower extracted than estimated.
export MDE_GRT_SLEW_MARGIN = 20
export MDE_GRT_SETUP_MARGIN = 20
# Further rounds of that repair, while setup or hold lies under half its margin after legalization and rerouting
export MDE_GRT_REPAIR_ROUNDS = 2
# Limits for starting detailed routing (flow/grt_post.tcl): setup and hold WNS (ps) within the reach of the routed
# ECO's threshold swaps, and core_clk skew (ps) at the slow corner on the global-route estimate. MDE_GRT_GATE=0
# reports them without stopping the flow.
export MDE_GRT_GATE ?= 1
export MDE_GRT_GATE_SETUP = -5
export MDE_GRT_GATE_HOLD = -5
export MDE_GRT_GATE_SKEW = 70
# The detailed router stops after iteration 9, its tenth pass, or earlier once it is clean. In run r09 the first four
# passes took 3 h 44 min and left 88 violations; the later passes only work around the violations that are left.
export DETAILED_ROUTE_END_ITERATION = 9
