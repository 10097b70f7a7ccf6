export DESIGN_NAME     = tcc_top
export DESIGN_NICKNAME = tcc
export PLATFORM        = asap7

TCC_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TCC_ROOT     := $(patsubst %/,%,$(dir $(TCC_FLOW_DIR)))
export TCC_FLOW_DIR

# DESIGN
# The macro models under rtl/macros are for simulation only. The macros
# enter synthesis and layout as black boxes from their LEF and Liberty.
TCC_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(TCC_ROOT)/design.json"))["files"] if not f.startswith("rtl/macros/")))' 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(TCC_ROOT)/,$(TCC_RTL_FILES))
export SDC_FILE       = $(TCC_FLOW_DIR)/constraints/tcc_func.sdc

TCC_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256 fakeram_256x128
TCC_MACRO_LIBS = $(foreach macro,$(TCC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(TCC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(TCC_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIER_SEPARATOR   = /
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943.4
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export SYNTH_SCRIPT           = $(TCC_FLOW_DIR)/scripts/synth.tcl

# TIMING CORNERS
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TCC_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TCC_MACRO_LIBS)

# FLOORPLAN
export TCC_UTILIZATION  = 52
export TCC_ASPECT_RATIO = 1.4
export TCC_KEEPOUT_SIZE = 30 25
export TCC_CORE_MARGIN  = 2.16
export TCC_MACRO_EDGE_GAP   = 15
export TCC_MACRO_COLUMN_GAP = 15
export TCC_MACRO_STACK_GAP  = 1.08
export TCC_RING_PAIR_GAP    = 20
export TCC_MAP_KEEPOUT_GAP  = 0
export TCC_MIN_CORRIDOR     = 5
export TCC_PIN_EDGE_MARGIN  = 2
export TCC_PIN_LAYERS       = M4 M5
export PRE_FLOORPLAN_TCL  = $(TCC_FLOW_DIR)/scripts/floorplan_size.tcl
export FOOTPRINT_TCL      = $(TCC_FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TCC_FLOW_DIR)/scripts/scan_replace.tcl
export TAPCELL_TCL        = $(TCC_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL            = $(TCC_FLOW_DIR)/scripts/pdn.tcl

# Scan swap leaves the synchronizers and the divider as they are
export TCC_SCAN_EXCLUDE = */u_stage0 */u_stage1 *cfg_divider_q*

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.65
export POST_GLOBAL_PLACE_TCL  = $(TCC_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(TCC_FLOW_DIR)/scripts/place_connect.tcl
export PRE_GLOBAL_PLACE_TCL   = $(TCC_FLOW_DIR)/scripts/clock_cluster.tcl
export TCC_CLOCK_CLUSTER_WIDTH = 8
export TCC_CLOCK_CLUSTER_VT    = SL
export TCC_CLOCK_ROOT_BUFFER   = BUFx16f_ASAP7_75t_SL

# The sequencer's fence is made before global placement, in the hook of the
# placement without IOs (skipped here, since the pins are placed), and
# removed again before the placement repair. The utilization is the one the
# placer sees. Because the region also carries the keep-out's area, its
# cells fill about 30% of it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TCC_FLOW_DIR)/scripts/place_region.tcl
export PRE_RESIZE_TCL               = $(TCC_FLOW_DIR)/scripts/place_region.tcl
export TCC_SEQUENCER_UTILIZATION    = 0.6
export TCC_SEQUENCER_ASPECT         = 1.3
export TCC_SEQUENCER_MAP_GAP        = 2

# CLOCK TREE
# Taps and trunk repeaters are of a cell that the tree builder does not use,
# because it takes a net driven by one of its own buffers as already built.
export PRE_CTS_TCL            = $(TCC_FLOW_DIR)/scripts/clock_trunk.tcl
export POST_CTS_TCL           = $(TCC_FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TCC_SDC_FILE           = $(TCC_FLOW_DIR)/constraints/tcc_func.sdc
export TCC_CLOCK_LAYER        = M5
export TCC_CLOCK_TAP_BUFFER   = BUFx16f_ASAP7_75t_SL
export TCC_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export TCC_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export TCC_TRUNK_SPACING      = 80
# The balancing step is the delay of one delay buffer at the slow corner
# before the first is measured.
export TCC_CLOCK_BALANCE_STEP = 18
# Registers behind one small clock gate, and gates below one gate buffer
export TCC_CLOCK_GATE_GROUP   = 12
export TCC_CLOCK_GATE_FANOUT  = 12
export TCC_CLOCK_GATE_BUFFER  = BUFx12f_ASAP7_75t_SL
export TCC_CLOCK_GATE_CELL    = ICGx4_ASAP7_75t_SL
export TCC_HOLD_DELAY_CELLS   = */HB*xp67_ASAP7_75t_*
export TCC_CLOCK_DIVIDER_INVERTER = INVx6_ASAP7_75t_SL
# Leaf nets whose sinks spread over more than this half-perimeter (um) are
# split in two after the tree is built
export TCC_CLOCK_SPLIT_SPAN   = 60
# Leaf nets whose sinks stand on both sides of a macro are split there too;
# the search runs again on the split nets, at most this many times
export TCC_CLOCK_SPLIT_PASSES = 3
export TCC_CLOCK_LEAF_BUFFER  = BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER        = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 50
# R17 missed hold by 9.3 ps at FF after routing with a margin of 10 ps
# at the tree and at global route; hold is not repaired after routing.
export HOLD_SLACK_MARGIN      = 25
export TNS_END_PERCENT        = 30
export TCC_SETUP_REPAIR_REACH = 100
export SKIP_REPORT_METRICS    = 1

# GLOBAL ROUTE
# Design and timing are repaired again on the global route's parasitics,
# and the design once more with the global router following the repair.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL   = $(TCC_FLOW_DIR)/scripts/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(TCC_FLOW_DIR)/scripts/route_repair.tcl
# The second repair at global route aims this many percent under the slew
# limit (routed slew ran up to 1.5 times the estimate on R19b)
export TCC_ROUTE_SLEW_MARGIN  = 35
# Slew aims reported at the start and end of the stage (slew_split.tcl),
# at any corner loaded: registers' and gates' clock pins over
# TCC_ROUTE_CLOCK_SLEW ps, the tree's buffer inputs over TCC_ROUTE_TREE_SLEW
# ps (sign-off's clock-pin limit is 60 ps at TT, and the slow corner reads
# 1.07 to 1.17 times TT), and signal loads over the Liberty's
# max_transition (TCC_ROUTE_SIGNAL_LIMIT, ps) less the margin above. The
# ECO's slew patch uses the buffer below.
export TCC_ROUTE_CLOCK_SLEW   = 50
export TCC_ROUTE_TREE_SLEW    = 120
export TCC_ROUTE_SIGNAL_LIMIT = 320
export TCC_ROUTE_SPLIT_BUFFER = BUFx4_ASAP7_75t_L

# ECO
# Last repair on the routed database, timed on its extracted parasitics:
# threshold-voltage swaps for setup and slew, then (first pass) new cells
# for the hold, slew and clock-pin slew misses left, and a new detailed
# route; the second pass swaps threshold voltages on the new extraction
export TCC_ECO_SETUP_MARGIN = 10
export TCC_ECO_ROUNDS       = 4
export TCC_ECO_PATHS        = 2000
export TCC_ECO_FAST_VT      = SL
# A cell keeps its flavour if any of its pins has less hold slack (ps);
# with 15 ps, R19 missed hold by 0.8 ps on two scan paths after the swaps
export TCC_ECO_HOLD_GUARD   = 25
# Drivers of nets with an input slew over this (ps, slow corner) are
# swapped too; the limit is the Liberty's 320 ps
export TCC_ECO_SLEW         = 300
# Patch aims: hold slack at the fast corner (ps), the delay cells tried
# from the smallest, and clock sinks' slew at the slow corner (ps; sign-off
# reads 60 ps at TT, and SS reads 1.07 to 1.17 times TT)
export TCC_ECO_HOLD_AIM     = 5
export TCC_ECO_DELAY_CELLS  = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TCC_ECO_CLOCK_SLEW   = 60
# Signal nets of TCC_ECO_WIDE_FANOUT loads or more are split from a lower
# aim (ps, any corner), since the first pass's new detailed route moved
# such a net's slew by 68 ps in R23b; their buffer is a stronger one
export TCC_ECO_WIDE_FANOUT = 48
export TCC_ECO_WIDE_SLEW   = 240
export TCC_ECO_WIDE_BUFFER = BUFx12f_ASAP7_75t_L
# Port skew (eco.tcl): a port register later than the mean of the port
# registers by more than the aim (ps, slow corner; sign-off's limit is 47.2
# ps) gets a repeater on the first tree net above it whose load is over
# TCC_ROUTE_TREE_SLEW, if the registers below keep this much hold (ps) on
# the paths they launch. Ports left out of the port registers: clocks,
# resets, and inputs held by case analysis.
export TCC_ECO_PORT_SKEW_AIM   = 35
export TCC_ECO_PORT_SKEW_GUARD = 30
export TCC_ECO_PORT_SKIP       = core_clk cfg_clk daq_clk scan_clk cfg_clk_out core_rst_n cfg_rst_n daq_rst_n scan_mode scan_en
# Tree balance (eco_clock.tcl): the latest core_clk taps give up their
# delay buffers, then leaves whose earliest sink comes more than the aim (ps,
# slow corner) before the latest sink get up to TCC_ECO_LEAF_DELAYS delay
# buffers of one balancing step each. The skew limit is 80 ps; the aim
# leaves room for the new detailed route.
export TCC_ECO_LEAF_SKEW_AIM   = 60
export TCC_ECO_LEAF_DELAYS     = 2

# FINISH
export PRE_FINAL_REPORT_TCL   = $(TCC_FLOW_DIR)/scripts/final_layers.tcl
export POST_FINAL_REPORT_TCL  = $(TCC_FLOW_DIR)/scripts/stage_report.tcl

# PATCH
# After the ECO (eco_patch.tcl), on a new extraction of its database:
# drivers of signal loads over TCC_PATCH_SLEW (ps, slow corner; the limit
# is 320 ps) and clock leaf buffers of sinks over TCC_PATCH_CLOCK_SLEW (ps,
# slow corner; sign-off's limit is 60 ps at TT, and SS reads 1.07 to 1.17
# times TT) take larger drive strengths, and endpoints under
# TCC_PATCH_HOLD_AIM (ps, fast corner) get delay cells; only the touched
# nets are routed again, so the aims stand close to the limits. Loads still
# over TCC_PATCH_SLEW at the largest drive strength move behind a
# TCC_PATCH_SPLIT_BUFFER halfway from the driver to their centre, if that
# centre lies more than TCC_PATCH_SPLIT_NEAR (um) from the driver. A
# signal driver whose own output reads over TCC_PATCH_SLEW with its loads
# under it takes a larger size, or a TCC_PATCH_SPLIT_BUFFER beside it that
# takes its loads (R34: a hold buffer read 323.7 ps at its output). AXI
# inputs whose hold in shift at the slow corner reads under
# TCC_PATCH_SHIFT_HOLD_AIM (ps; the step read within 0.1 ps of sign-off on
# R27) get a delay cell behind their input buffer. Each pass reads what the
# one before gave; TCC_PATCH_PASSES at most. In R33c three passes edited
# 223, 45 and 14 cells, and nothing read the third pass's route before
# sign-off, which found its new buffers' nets over the slew limit and one
# setup endpoint at -84.5 ps behind them: five passes leave two more to
# read and mend what the routes gave.
export TCC_PATCH_PASSES      = 5
export TCC_PATCH_SLEW        = 290
export TCC_PATCH_CLOCK_SLEW  = 55
export TCC_PATCH_HOLD_AIM    = 8
export TCC_PATCH_SHIFT_HOLD_AIM = 12
# Detailed routes of a pass in all, over its route sessions
export TCC_PATCH_ROUTE_TRIES = 6
export TCC_PATCH_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
export TCC_PATCH_SPLIT_NEAR   = 10
# Leaves whose earliest sink comes more than this (ps, slow corner) before
# the latest core_clk sink take one delay buffer a pass (skew limit 80 ps)
export TCC_PATCH_LEAF_SKEW_AIM = 65
# From the second pass on, only branches whose earliest sink comes more
# than this (ps, slow corner) before the latest take a delay buffer
export TCC_PATCH_LATE_SKEW_AIM = 75
# A branch whose input net drives siblings takes its delay buffer behind it,
# on its own net, only where that net's pins span at most this (um, half
# perimeter; the tree builder's clusters are 50 um across), since that net
# is routed again (see eco_patch.tcl, CLOCK BALANCE)
export TCC_PATCH_BALANCE_SPAN = 100
# The room (ps) that a buffer behind a branch needs: a trial of the balance
# on R43's tree-step database (placement parasitics) read 15.3 to 30.1 ps
# for 317 such buffers, 23.4 ps at the median
export TCC_PATCH_BEHIND_STEP = 30
# Cells of nets left with violations move this far (um) from an
# obstruction's edge above or below them
export TCC_PATCH_OBSTRUCTION_GAP = 1.0
# Core_clk port registers later than the mean of them all by more than
# this (ps, slow corner) take a copy of their leaf driver (limit 47.2 ps)
export TCC_PATCH_PORT_SKEW_AIM = 40
