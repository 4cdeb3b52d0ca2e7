# ---------------------------------------------------------------------------
# config.mk  ORFS settings of the top level
# ---------------------------------------------------------------------------
TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS    := $(TOP_ROOT)/flow/tsb
export SHARED_HOOKS = $(TOP_ROOT)/flow/scripts

# ===========================================================================
# Design
# ===========================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = tsb
export DESIGN_NICKNAME = tsb

# The source list is the one that sign-off reads, less the slice's own
# modules. The slice comes from its Liberty view, since its RTL would bring
# parameters that the view lacks.
export VERILOG_FILES = $(filter-out $(TOP_ROOT)/rtl/slice/%,$(addprefix $(TOP_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(TOP_ROOT)/design.json'))['files']))")))
export SDC_FILE      = $(TOP_ROOT)/constraints/tsb.func.sdc

# ===========================================================================
# Hardened slice and register file
# ===========================================================================
SLICE_ABSTRACT ?= $(TOP_ROOT)/build/tsb_slice/abstract
SLICE_LEF      ?= $(SLICE_ABSTRACT)/tsb_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_ABSTRACT)/tsb_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_ABSTRACT)/tsb_slice_fast.lib

REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(REGFILE_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB) $(SLICE_LIB_SLOW)
export GDS_ALLOW_EMPTY = fakeregfile.*

# ===========================================================================
# Corners
# ===========================================================================
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB) $(SLICE_LIB_FAST)

# Same thresholds as the slice, without SLVT.
export ASAP7_USE_VT   = RVT LVT

# Wire estimates for nets that cross the slices
export LAYER_PARASITICS_FILE = $(TOP_HOOKS)/parasitics.tcl

# ===========================================================================
# Synthesis
# ===========================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ===========================================================================
# Floorplan
# ===========================================================================
# Column and band widths and the channel between slices, in um. The outline
# follows from these and the slice abstract: the slice pitch is a whole
# number of M8 periods, and the channel may not exceed SLICE_CHANNEL_MAX.
export WEST_COLUMN_WIDTH = 32
export EAST_COLUMN_WIDTH = 30
export SOUTH_BAND_HEIGHT = 25.92
export NORTH_BAND_HEIGHT = 24
export SLICE_CHANNEL     = 9.72
export SLICE_CHANNEL_MAX = 12
export M8_PERIOD         = 6.48
export CORE_MARGIN       = 1.08

export PRE_FLOORPLAN_TCL   = $(TOP_HOOKS)/outline.tcl
export FOOTPRINT_TCL       = $(TOP_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export PASS_BUS_WIDTH      = 544
export REGFILE_PIN_CHANNEL = 5.4

# Scan flops replace plain ones before placement.
export POST_FLOORPLAN_TCL = $(SHARED_HOOKS)/scan_swap.tcl
export SCAN_ENABLE_PORT   = scan_en

export PDN_TCL = $(TOP_HOOKS)/pdn.tcl

# ===========================================================================
# Placement
# ===========================================================================
# The placer's routability mode is off. It could not reach its congestion
# target in runs 013 and 016 and inflated the cells by 116 to 132%. In run
# 016 (slice views with input slew limits) the cells kept spreading after
# the last timing-driven repair, to twice the wirelength (HPWL 3.07e6 um),
# and the resizer stage then met 3,862 slew misses. Without it, on the same
# floorplan (run 018): HPWL 1.55e6 um and 42 slew misses at a density of
# 0.50, and 1.58e6 um and 17 at 0.30, whose clock tree stage ended at
# +10.5 ps against +9.8 ps. Global route of the 0.50 placement stalled near
# 700 congested cells, and that of the 0.30 placement removed its overflow
# in 13 extra iterations.
export PLACE_DENSITY          = 0.30
export GPL_ROUTABILITY_DRIVEN = 0

# The top's own chains use the last four scan ports. They are stitched after
# global placement and the ports are buffered after that. No chain may end
# on a synchronizer flop.
export PRE_GLOBAL_PLACE_TCL  = $(TOP_HOOKS)/pass_stages.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place.tcl
export DONT_BUFFER_PORTS     = 1
export SCAN_IN_PORTS         = scan_in[16] scan_in[17] scan_in[18] scan_in[19]
export SCAN_OUT_PORTS        = scan_out[16] scan_out[17] scan_out[18] scan_out[19]
export SCAN_NO_CHAIN_END     = *_sync/stage*

# After the resizer, each passing-bus leg gets one repeater in each channel
# between slices (pass_repeaters.tcl), an input buffer farther than
# PORT_BUFFER_REACH um from its pin is placed beside the pin, and new buffers
# get their supply pins.
export POST_RESIZE_TCL    = $(TOP_HOOKS)/resize.tcl
export PASS_REPEATER_CELL = BUFx4f_ASAP7_75t_R
export PORT_BUFFER_REACH  = 20

# ===========================================================================
# Routing
# ===========================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ===========================================================================
# Clock tree
# ===========================================================================
# clk is built by location (clock_tree.tcl): a spine on each side with one
# tap for each of CLOCK_REGIONS bands of the column and a repeater on each
# segment longer than CLOCK_SPINE_REACH um, branch buffers of at
# most CLOCK_BRANCH_FANOUT leaf drivers, and leaf drivers, buffers or gate
# copies, of at most CLOCK_LEAF_SINKS registers within CLOCK_LEAF_SPAN um of
# width plus height. The slices hang on CLOCK_SLICE_SOURCE, the port net,
# through a root, two pair buffers and a driver CLOCK_SLICE_OFFSET um beside
# each slice's clock pin, with a repeater at least every CLOCK_SLICE_REACH
# um, so that the pins see the edge about the slice's insertion delay ahead
# of the top's registers.
# In run 010, with the drivers far from the pins, they saw it late (flat
# port skew). As in the slice, the forward buffer's register file gates are
# hung on the register tree after it is built, and the SDC is read again so
# that the port budgets follow the tree. cfg_clk is left to the tree
# builder, and a chain of CFG_CLOCK_DELAY_CELL at its port then brings its
# registers level with the clk registers, for the scan links between them.
# Gate copies are ICGx5 with at most 16 registers each: with ICGx4 and 20,
# 233 register clock pins of run 011 saw more than the 60 ps slew limit at
# TT (worst 73.4 ps); on the placed top of commit f2f0832 the clock tree
# stage's estimate at SS fell from 93.3 ps (3,174 pins over 60 ps) to
# 66.8 ps (263 pins).
# The forward register captures the slices' read rows and masks, which
# leave the slices about 550 ps after their clock pins. Its data and mask
# feed only the forward buffer's register files, with about 190 ps of setup
# to spare and a hold miss at FF (run 022); its tag and replay bits also
# reach the tag flags and the fill stage's drop check. Its gate copies hang
# on late leaves of five BUFx2 stages (clock_tree.tcl), which put its
# registers 138 ps after the mean register at SS on the clock tree stage's
# estimate (run 023).
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R
export CLOCK_LATE_GATES       = u_verdict/u_forward_gate/u_icg
export CLOCK_LATE_STAGES      = 5
export CLOCK_LATE_CELL        = BUFx2_ASAP7_75t_R
export CLOCK_REGIONS          = 16
export CLOCK_LEAF_SINKS       = 16
export CLOCK_LEAF_SPAN        = 40
export CLOCK_BRANCH_FANOUT    = 8
export CLOCK_SPINE_REACH      = 100
export CLOCK_TRUNK_CELL       = BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_CELL        = BUFx12f_ASAP7_75t_R
export CLOCK_GATE_CELL        = ICGx5_ASAP7_75t_R
export CLOCK_SLICE_SOURCE     = clk
export CLOCK_SLICE_OFFSET     = 3
export CLOCK_SLICE_REACH      = 40
export PRE_CTS_TCL            = $(TOP_HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_HOOKS)/cts_post.tcl
export CFG_CLOCK_DELAY_CELL   = BUFx2_ASAP7_75t_R
export CFG_CLOCK_DELAY_MAX    = 40
export CTS_SDC                = $(TOP_ROOT)/constraints/tsb.func.sdc

# The repairs aim past zero by what the global route's estimate missed in
# run 032. With the extraction's capacitance per layer (parasitics.tcl) the
# estimate still read the forward register's paths about 55 ps short of
# their extracted wire delay, so setup is repaired to +40 ps. Hold read
# +4.4 ps at the global route and -14.1 ps at FF after extraction, 26 ps
# of which came from the slice views' hold at their inputs, so hold is
# repaired to +15 ps.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 40

# ===========================================================================
# Global route
# ===========================================================================
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_global.tcl

# The stock repairs of the global route stage stay off: in run 018 they
# took setup at SS from -105.5 to -79.9 ps and hold from -57.9 to -11.4 ps
# (328 buffers, at the register files' data inputs), and the incremental
# route after them ended in congestion (GRT-0116), 86 minutes into the
# stage, with no database written. route_repair.tcl can repair slew, load,
# setup and hold on the first route's parasitics instead, legalize, and
# route every net globally again (route_again.tcl); whether it does is the
# top-grt stage's switch TOP_GRT_REPAIR (mk/flow_top.mk), off by default.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_HOOKS)/route_repair.tcl

# The global route is resistance-aware. Without it the router left long
# critical nets on M2 and M3 (36 to 46 ohm/um against 12 on M6 and M7),
# where the placement stage had estimated them on M4 to M7: run 026's
# route read -275.3 ps at SS over 878 endpoints (hold -32.0 ps), the
# slices' read rows and masks into the forward register worst. The same
# clock tree stage's database routed resistance-aware (run 026a) read
# -45.1 ps over 139 endpoints (hold -12.1 ps), without overflow, in 46
# minutes against 28. Run 013's resistance-aware route grew out of memory
# in its detailed route's first guides-tiles iteration; run 026a's passed
# that iteration at 28.2 GB (see its record for how its route ended).
export ENABLE_RESISTANCE_AWARE = 1

# ===========================================================================
# Finishing
# ===========================================================================
# M8 and M9 carry the mesh, and the platform gives them no resistance
# (final_layers.tcl); hold misses on the routed top are mended by threshold
# swaps that keep every wire (final_hold.tcl, which reads final_layers.tcl).
export PRE_FINAL_REPORT_TCL  = $(TOP_HOOKS)/final_hold.tcl
export POST_FINAL_REPORT_TCL = $(SHARED_HOOKS)/slice_final_report.tcl
