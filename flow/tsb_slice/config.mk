# ---------------------------------------------------------------------------
# config.mk  ORFS settings of the tsb_slice partition
# ---------------------------------------------------------------------------
SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_SCRIPTS := $(SLICE_ROOT)/flow/scripts

# ===========================================================================
# Design
# ===========================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = tsb_slice
export DESIGN_NICKNAME = tsb_slice

# The source list is the one that sign-off reads.
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/,$(shell python3 -c \
    "import json; print(' '.join(json.load(open('$(SLICE_ROOT)/designs/tsb_slice.json'))['files']))"))
export SDC_FILE      = $(SLICE_ROOT)/constraints/tsb_slice.func.sdc

# Register file macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# ===========================================================================
# Corners
# ===========================================================================
# Synthesis maps at the slow corner. Placement repairs at both corners, each
# with the register file's only (typical) view.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# RVT gives the registers and clock buffers. SLVT is left out, so the
# specification's SLVT share holds by construction.
export ASAP7_USE_VT   = RVT LVT

# ===========================================================================
# Synthesis
# ===========================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ===========================================================================
# Floorplan
# ===========================================================================
# The register files stand in two rows of four, along the north and south
# edges, each with a 7.5 um pin channel on its west side and 7.5 um clear of
# both edges (78.44 um, on the site grid 78.516 um). A single row of eight
# made the slice 142 um wide with a 46 um logic band, and the read and store
# rows with the row table's broadcasts crossed its middle on about 1,750 nets,
# more than M2 and M4 hold there. The height gives 53% utilization of cells
# and macros over the slice: about 6,050 um2 after the tree and repair, so
# 145.8 um (540 rows). With a 9.72 um channel the slice pitch at the top is
# 24 pitches of the M8 straps.
export DIE_AREA  = 0 0 78.516 145.8
export CORE_AREA = 1.08 1.08 77.436 144.72

export FOOTPRINT_TCL       = $(SLICE_SCRIPTS)/slice_floorplan.tcl
export SLICE_SRAM_CHANNEL  = 7.5
export SLICE_SRAM_CLEAR    = 7.5
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Scan flops replace plain ones before placement.
export POST_FLOORPLAN_TCL  = $(SLICE_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT    = scan_en

export PDN_TCL             = $(SLICE_SCRIPTS)/slice_pdn.tcl

# ===========================================================================
# Placement
# ===========================================================================
export PLACE_DENSITY_LB_ADDON = 0.10

# Chains are stitched by location after global placement, and the ports are
# buffered after that, so that no port buffer sits between a chain and its pin.
export POST_GLOBAL_PLACE_TCL = $(SLICE_SCRIPTS)/slice_global_place.tcl
export DONT_BUFFER_PORTS     = 1
export SCAN_IN_PORTS         = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUT_PORTS        = scan_out[0] scan_out[1] scan_out[2] scan_out[3]

export POST_RESIZE_TCL       = $(SLICE_SCRIPTS)/slice_resize.tcl

# ===========================================================================
# Routing
# ===========================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5

# ===========================================================================
# Clock tree
# ===========================================================================
# BUFx12f gives 30 ps less insertion delay than the inferred BUFx24 and
# takes two thirds of its area, which leaves room in the crowded west band.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R

export PRE_CTS_TCL            = $(SLICE_SCRIPTS)/slice_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_SCRIPTS)/slice_cts_repair.tcl
export CTS_SDC                = $(SLICE_ROOT)/constraints/tsb_slice.func.sdc

# Flat timing at the top costs 4 to 6 ps of hold inside the slice.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 10

# ===========================================================================
# Global route
# ===========================================================================
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_SCRIPTS)/slice_route_global.tcl

# ===========================================================================
# Finishing
# ===========================================================================
# Clock buffers on late branches take LVT before the final report
# (slice_final_vt.tcl); a swap keeps every wire.
export PRE_FINAL_REPORT_TCL  = $(SLICE_SCRIPTS)/slice_final_vt.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_SCRIPTS)/slice_final_report.tcl
