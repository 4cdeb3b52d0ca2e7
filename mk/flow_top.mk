# ---------------------------------------------------------------------------
# flow_top.mk  Top flow to placement, early sign-off and timing
# ---------------------------------------------------------------------------
FLOW_HOME   ?= /opt/orfs/flow
TOP_CONFIG  := flow/tsb/config.mk
TOP_BUILD   := $(CURDIR)/build/tsb
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CORES   := 12

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(TOP_BUILD) \
	RESULTS_DIR=$(TOP_RESULTS) \
	LOG_DIR=$(TOP_BUILD)/logs \
	REPORTS_DIR=$(TOP_BUILD)/reports \
	OBJECTS_DIR=$(TOP_BUILD)/objects \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_ABSTRACT := $(wildcard build/tsb_slice/abstract/tsb_slice.lef build/tsb_slice/abstract/tsb_slice_*.lib)

# ===========================================================================
# Stages
# ===========================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds

top-synth: $(TOP_RESULTS)/1_synth.odb
# The slice abstract counts by content too, since every run of
# slice-abstract writes it again.
$(TOP_RESULTS)/1_synth.odb: $(call content_stamp,top-synth,$(TOP_RTL) constraints/tsb.func.sdc $(TOP_CONFIG)) \
		$(if $(TOP_ABSTRACT),$(call content_stamp,top-abstract,$(TOP_ABSTRACT)))
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call content_stamp,top-floorplan,flow/tsb/outline.tcl \
		flow/tsb/pins.tcl flow/tsb/macros.tcl flow/tsb/geometry.tcl flow/tsb/pdn.tcl flow/tsb/parasitics.tcl \
		flow/scripts/scan_swap.tcl)
	$(TOP_ORFS) do-floorplan

top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content_stamp,top-place,flow/tsb/pass_stages.tcl \
		flow/tsb/global_place.tcl flow/scripts/slice_global_place.tcl flow/scripts/scan_stitch.tcl \
		flow/tsb/resize.tcl flow/tsb/pass_repeaters.tcl)
	$(TOP_ORFS) do-place

top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content_stamp,top-cts,constraints/tsb.func.sdc \
		flow/tsb/clock_tree.tcl flow/tsb/cts_post.tcl flow/scripts/slice_cts.tcl flow/scripts/slice_cts_repair.tcl \
		flow/scripts/slice_cts_scan.tcl)
	$(TOP_ORFS) do-cts

# The stage's script is route_first.tcl, since the stock step's second,
# incremental route stops on overflow whatever the first allowed.
# By default (TOP_GRT_ALLOW_CONGESTION=1) the global route ends with the
# overflow that its 30 extra iterations leave, with the router's warning
# and the overflowed gcells in reports/congestion.rpt, and the flow goes on
# to sign-off, whose routing and LVS checks judge what the detailed route
# and the clearance rounds make of it; with TOP_GRT_ALLOW_CONGESTION=0 the
# stage stops on overflow (GRT-0116), so that congestion is judged before
# the long detailed route starts. On the slice's clock tree stage views
# the route did not converge: 121 overflows, 71 on M6, after its 30 extra
# iterations, and 45 at the least, after the 15th (run 040); on run 033's
# final views it ended without overflow after 22 (run 036). With
# TOP_GRT_REPAIR=1 the stage repairs on the first route
# (route_repair.tcl), its database is kept as
# 5_1_grt_repaired.odb, and a session of its own then routes every net
# again (route_again.tcl) and writes the stage's database and guides anew.
# That second whole route has been erratic on the same kind of input: -22.4
# and -23.3 ps at SS without overflow (runs 027 and 032), but -307.2 ps,
# hold -102.3 ps and 115 overflows on run 035's repaired cells, where the
# first route had read -77.2 ps, hold +0.7 ps and no overflow; the repeater
# segments of the forward rows left M7 for M2 and M3 detours. So by
# default (TOP_GRT_REPAIR=0) the first route stands, unrepaired, and the
# detailed route follows its guides. Both choices are part of the stamps.
TOP_GRT_REPAIR ?= 0
TOP_GRT_ALLOW_CONGESTION ?= 1
TOP_GRT_ARGS := -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
	$(if $(filter 1,$(TOP_GRT_ALLOW_CONGESTION)),-allow_congestion)
top-grt: $(TOP_RESULTS)/5_1_grt.done
$(TOP_RESULTS)/5_1_grt_repaired.odb: $(TOP_RESULTS)/4_cts.odb \
		$(call content_stamp,top-grt,flow/tsb/route_first.tcl flow/tsb/route_global.tcl flow/tsb/route_repair.tcl,\
			TOP_GRT_REPAIR=$(TOP_GRT_REPAIR) TOP_GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION))
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/route_first.tcl RUN_LOG_NAME_STEM=5_1_grt \
		TOP_GRT_REPAIR=$(TOP_GRT_REPAIR) GLOBAL_ROUTE_ARGS='$(strip $(TOP_GRT_ARGS))'
	cp $(TOP_RESULTS)/5_1_grt.odb $@

$(TOP_RESULTS)/5_1_grt.done: $(TOP_RESULTS)/5_1_grt_repaired.odb \
		$(call content_stamp,top-grt-again,flow/tsb/route_again.tcl flow/tsb/route_global.tcl,TOP_GRT_REPAIR=$(TOP_GRT_REPAIR))
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/route_again.tcl RUN_LOG_NAME_STEM=5_1_grt_again TOP_GRT_REPAIR=$(TOP_GRT_REPAIR)
	touch $@

# The detailed route ends with the iteration that the router numbers
# TOP_ROUTE_END_ITERATION (it counts from the 0th; its own limit is 64).
# Run 036's route had 84 violations left after its 17th iteration (2 h
# 25 min at 14 threads), and its iterations from the 18th on ran one
# worker at a time, up to 31 minutes each, on M7 over the slices' west
# edge, where the guides take every track: it still had 7 shorts in its
# 58th iteration, six hours in, and a working session ended it. What the
# stage leaves is listed in its 5_route_drc.rpt, whose nets the top-eco
# stage routes again. The limit is part of the stage's stamp; empty gives
# the router's own.
TOP_ROUTE_END_ITERATION ?= 18
top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.done \
		$(call content_stamp,top-route,$(TOP_CONFIG),TOP_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION))
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		$(if $(TOP_ROUTE_END_ITERATION),DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_END_ITERATION))

# Post-route repair and a second route of the touched nets, as in the
# slice, but one round only. It is off by default (TOP_ECO_ROUNDS=0, the
# routed database is finished as it is, with the stock fill step): on the
# top the detailed router met 97,874 violations after its first pass over
# the touched nets (run 020b), and the repairs run at the global route
# stage instead (flow/tsb/route_repair.tcl). TOP_ECO_ROUNDS=1 runs the
# round.
# By default (TOP_ROUTE_CLEAR=1, no repair round) the stage routes the
# nets of the detailed route's violations again with every other net held
# in place, in up to TOP_CLEAR_ROUNDS rounds (flow/tsb/route_clear.sh), and
# the last round's database is the stage's result; violations left after
# the last round are named in the log with their report, and sign-off's
# routing and LVS checks judge them.
# With TOP_ROUTE_REPAIR=1 it first repairs slew, load and hold on the
# routed database and takes the wires of the nets that the repairs touched
# (flow/tsb/repair_routed.tcl), and the rounds route those too. On the slice's routed database (run 038)
# the round of its 637 touched nets did not converge (807 violations at
# the fewest, 1,700 after 27 iterations), so the repair stays off until it
# has been tried on the top.
# TOP_ROUTE_CLEAR=0 finishes the routed database as it is, with the stock
# fill step. The switches and the round count are part of the stage's
# stamp, so changing one restarts the stage.
TOP_ECO_ROUNDS ?= 0
TOP_ROUTE_CLEAR ?= 1
TOP_ROUTE_REPAIR ?= 0
TOP_CLEAR_ROUNDS ?= 3
TOP_CLEAR_START := $(if $(filter 1,$(TOP_ROUTE_REPAIR)),5_5_repaired.odb,5_route.odb)
top-eco: $(TOP_RESULTS)/6_1_fill.odb
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb \
		$(call content_stamp,top-eco,flow/scripts/eco_repair.tcl flow/scripts/drc_clear.tcl flow/tsb/route_global.tcl \
			flow/tsb/repair_routed.tcl flow/tsb/extract_routed.tcl flow/tsb/route_clear.tcl flow/tsb/route_clear.sh flow/tsb/route_hold.py flow/tsb/route_targets.tcl,\
			TOP_ECO_ROUNDS=$(TOP_ECO_ROUNDS) TOP_ROUTE_CLEAR=$(TOP_ROUTE_CLEAR) TOP_ROUTE_REPAIR=$(TOP_ROUTE_REPAIR) \
			TOP_CLEAR_ROUNDS=$(TOP_CLEAR_ROUNDS))
ifneq ($(TOP_ECO_ROUNDS),0)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_REROUTE=touched
else ifeq ($(TOP_ROUTE_CLEAR),1)
ifeq ($(TOP_ROUTE_REPAIR),1)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/repair_routed.tcl RUN_LOG_NAME_STEM=5_5_repair \
		REPAIR_OUTPUT=$(TOP_CLEAR_START)
endif
	flow/tsb/route_clear.sh $(TOP_RESULTS) $(TOP_BUILD)/reports $(TOP_CLEAR_ROUNDS) $(TOP_CLEAR_START) \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/route_clear.tcl
else
	$(TOP_ORFS) do-6_1_fill
endif

top-final: $(TOP_RESULTS)/6_final.odb
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb \
		$(call content_stamp,top-final,flow/tsb/final_layers.tcl flow/tsb/final_hold.tcl flow/tsb/extract_routed.tcl flow/scripts/slice_final_report.tcl $(TOP_CONFIG))
	$(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report

top-gds: $(TOP_RESULTS)/6_final.gds
# The slices' own GDS is merged in; the register files have no layout.
TOP_SLICE_GDS := $(CURDIR)/build/tsb_slice/results/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_SLICE_GDS)
	$(TOP_ORFS) do-gds ADDITIONAL_GDS=$(TOP_SLICE_GDS)

# ===========================================================================
# Abstract
# ===========================================================================
# LEF and one Liberty view a corner of the final top, each written in a
# session of its own, as for the slice. The typical view reads the slices'
# typical view.
TOP_ABSTRACT_DIR := $(TOP_BUILD)/abstract

.PHONY: top-abstract
top-abstract: $(TOP_RESULTS)/6_final.odb
	$(call abstract_views,$(TOP_ORFS),$<,$(TOP_ABSTRACT_DIR),tsb,constraints/tsb.func.sdc,\
		TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(REGFILE_LIB) $$(SLICE_ABSTRACT)/tsb_slice_typical.lib')

# ===========================================================================
# Early sign-off
# ===========================================================================
# The top is not placed in CI, so its constraints are judged on the netlist.
.PHONY: top-early
top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/tsb.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/tsb.early

# ===========================================================================
# Timing report and picture
# ===========================================================================
.PHONY: top-timing top-image top-image-final

top-timing: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_timing.tcl RUN_LOG_NAME_STEM=3_timing \
		TIMING_ODB=$< TIMING_SDC=$(CURDIR)/constraints/tsb.func.sdc

top-image: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/image.tcl RUN_LOG_NAME_STEM=3_image \
		IMAGE_ODB=$< IMAGE_PNG=$(TOP_BUILD)/tsb_placed.png

# The routed top as the OpenROAD viewer draws it, reduced for runs/
top-image-final: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tsb/image.tcl RUN_LOG_NAME_STEM=6_image \
		IMAGE_ODB=$< IMAGE_PNG=$(TOP_BUILD)/tsb_routed_full.png
	convert $(TOP_BUILD)/tsb_routed_full.png -resize x1000 -colors 16 $(TOP_BUILD)/tsb_routed.png
