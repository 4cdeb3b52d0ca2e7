# ---------------------------------------------------------------------------
# flat.mk  Flat timing and port-register skew across both levels
# ---------------------------------------------------------------------------
FLAT        := build/flat
FLAT_OUT    ?= $(FLAT)
FLAT_JOBS   := 2
FLAT_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# Final netlists and extracted parasitics of both levels
FLAT_TOP_VERILOG   ?= build/tsb/results/6_final.v
FLAT_TOP_SPEF      ?= build/tsb/results/6_final.spef
FLAT_SLICE_VERILOG ?= build/tsb_slice/results/6_final.v
FLAT_SLICE_SPEF    ?= build/tsb_slice/results/6_final.spef
FLAT_SLICE_SPEFS   ?= $(foreach slice,$(FLAT_SLICES),$(slice) $(FLAT_SLICE_SPEF))
FLAT_ESTIMATED     ?= 0
FLAT_HOOK          ?=

# The specification's skew between the levels at the slice ports, in ps
FLAT_SKEW_LIMIT := 30

.PHONY: flat-timing port-skew flat-timing-bad port-skew-bad flat-estimate flat-timing-estimate FORCE

# ===========================================================================
# Timing runs
# ===========================================================================
# A report is named CHECK-MODE-CORNER. Each run of sta loads one corner's
# Liberty and uses one thread, and two run at a time.
flat_word = $(word $(1),$(subst -, ,$(notdir $*)))

# The Liberty of both levels at one corner, without the slice's own views,
# so that the slice links as its netlist
flat_libs = $(sort $(foreach lib,$(shell for config in $(SLICE_CONFIG) $(TOP_CONFIG); do \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$$config print-$(1)_LIB_FILES; done),\
	$(if $(or $(findstring LIB_FILES,$(lib)),$(findstring /tsb_slice_,$(lib))),,$(lib))))

flat_runs = $(MAKE) --no-print-directory -k -j$(FLAT_JOBS) \
	FLAT_LIBS_slow='$(call flat_libs,SLOW)' FLAT_LIBS_fast='$(call flat_libs,FAST)'

$(FLAT_OUT)/%.rpt: FORCE
	@mkdir -p $(FLAT_OUT)
	@echo "sta: $(notdir $*)"
	@FLAT_CHECK=$(call flat_word,1) FLAT_MODE=$(call flat_word,2) FLAT_CORNER=$(call flat_word,3) \
	FLAT_LIBS='$(FLAT_LIBS_$(call flat_word,3))' \
	FLAT_SDC=$(or $(FLAT_SDC),constraints/tsb.$(call flat_word,2).sdc) \
	FLAT_TOP_VERILOG=$(FLAT_TOP_VERILOG) FLAT_SLICE_VERILOG=$(FLAT_SLICE_VERILOG) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEFS='$(FLAT_SLICE_SPEFS)' \
	FLAT_ESTIMATED=$(FLAT_ESTIMATED) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_HOOK=$(FLAT_HOOK) \
	FLAT_REPORT=$@ \
	timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	|| { grep -h -e '^FAIL' -e '^NOT SIGN-OFF' $@; grep -h '^Error' $(FLAT_OUT)/$*.log; echo "sta: $(notdir $*) failed"; exit 1; }

FORCE:

# ===========================================================================
# Flat timing
# ===========================================================================
flat-timing:
	$(flat_runs) $(foreach mode,func shift,$(foreach check,timing-$(mode)-slow timing-$(mode)-fast,$(FLAT_OUT)/$(check).rpt))

# Clock arrival is a property of the tree, so the functional mode serves.
port-skew:
	$(flat_runs) $(FLAT_OUT)/skew-func-slow.rpt $(FLAT_OUT)/skew-func-fast.rpt

# ===========================================================================
# Bad inputs
# ===========================================================================
# Each run must fail, and for the planted reason: u_slice2 without its
# SPEF, the core clock at 0.5 ns, a clock gate of u_slice1 with case
# analysis on its own scan enable pin in shift mode, and the leaf clock
# buffer of one slice port register made five times slower.
FLAT_BAD := $(FLAT)/bad
FLAT_TMP := $(TMPDIR)/tsb_flat

flat-timing-bad:
	mkdir -p $(FLAT_BAD) $(FLAT_TMP)
	! $(flat_runs) FLAT_OUT=$(FLAT_BAD)/missing_spef \
		FLAT_SLICE_SPEFS='$(foreach slice,$(FLAT_SLICES),$(slice) $(if $(filter u_slice2,$(slice)),$(FLAT_BAD)/no_such_file.spef,$(FLAT_SLICE_SPEF)))' \
		$(FLAT_BAD)/missing_spef/timing-func-slow.rpt
	grep -q '^FAIL  missing SPEF of u_slice2' $(FLAT_BAD)/missing_spef/timing-func-slow.rpt
	grep -q '^FAIL  u_slice2: [0-9]* of [0-9]* loaded drivers annotated' $(FLAT_BAD)/missing_spef/timing-func-slow.rpt
	sed 's/-name clk *-period 1111 /-name clk -period 500 /' constraints/tsb.func.sdc > $(FLAT_TMP)/tsb.func.sdc
	grep -q -- '-name clk -period 500 ' $(FLAT_TMP)/tsb.func.sdc
	! $(flat_runs) FLAT_OUT=$(FLAT_BAD)/tight_clock FLAT_SDC=$(FLAT_TMP)/tsb.func.sdc \
		$(FLAT_BAD)/tight_clock/timing-func-slow.rpt
	grep -q '^FAIL  setup WNS -[0-9.]* ps at slow' $(FLAT_BAD)/tight_clock/timing-func-slow.rpt
	printf '%s\n' 'set_case_analysis 1 [get_pins u_slice1/u_store/u_port_gate/u_icg/SE]' > $(FLAT_TMP)/stopped_gate.tcl
	! $(flat_runs) FLAT_OUT=$(FLAT_BAD)/stopped_gate FLAT_HOOK=$(FLAT_TMP)/stopped_gate.tcl \
		$(FLAT_BAD)/stopped_gate/timing-shift-slow.rpt
	grep -q '^FAIL  1 clock arcs stopped by case analysis, first u_slice1/u_store/u_port_gate/u_icg/CLK ' \
		$(FLAT_BAD)/stopped_gate/timing-shift-slow.rpt

port-skew-bad:
	mkdir -p $(FLAT_BAD) $(FLAT_TMP)
	printf '%s\n' \
		'set register [lindex [get_cells u_slice1/u_load/port_valid*] 0]' \
		'set clock_pin [get_pins -of_objects $$register -filter "lib_pin_name == CLK"]' \
		'set driver [get_pins -of_objects [get_nets -of_objects $$clock_pin] -filter "direction == output"]' \
		'set_timing_derate -early 5 -cell_delay [get_cells -of_objects $$driver]' \
		'set_timing_derate -late  5 -cell_delay [get_cells -of_objects $$driver]' \
		> $(FLAT_TMP)/late_clock.tcl
	! $(flat_runs) FLAT_OUT=$(FLAT_BAD)/late_clock FLAT_HOOK=$(FLAT_TMP)/late_clock.tcl \
		$(FLAT_BAD)/late_clock/skew-func-slow.rpt
	grep -q '^FAIL  [0-9]* port-register pairs skewed over $(FLAT_SKEW_LIMIT) ps' $(FLAT_BAD)/late_clock/skew-func-slow.rpt
	grep -q '^  u_slice1  *load_valid  *in .*over$$' $(FLAT_BAD)/late_clock/skew-func-slow.rpt

# ===========================================================================
# Placement estimates, for development only
# ===========================================================================
# Netlists and parasitics estimated from the placed databases stand in for
# the final views before routing. Every run then reports NOT SIGN-OFF
# and fails.
FLAT_ESTIMATE  := $(FLAT)/estimate
FLAT_TOP_ODB   ?= build/tsb/results/3_place.odb
FLAT_SLICE_ODB ?= build/tsb_slice/results/4_cts.odb

flat_estimate = ESTIMATE_ODB=$(1) ESTIMATE_VERILOG=$(FLAT_ESTIMATE)/$(2).v ESTIMATE_SPEF=$(FLAT_ESTIMATE)/$(2).spef \
	ESTIMATE_RC=$(3) ESTIMATE_LIBS='$(filter-out %LIB_FILES:,$(shell $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(4) print-SLOW_LIB_FILES))' PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads 1 -exit scripts/flat_estimate.tcl > $(FLAT_ESTIMATE)/$(2).log 2>&1

flat-estimate: $(FLAT_SLICE_ODB) $(FLAT_TOP_ODB)
	mkdir -p $(FLAT_ESTIMATE)
	$(call flat_estimate,$(FLAT_SLICE_ODB),tsb_slice,$(FLOW_HOME)/platforms/asap7/setRC.tcl,$(SLICE_CONFIG))
	$(call flat_estimate,$(FLAT_TOP_ODB),tsb,$(CURDIR)/flow/tsb/parasitics.tcl,$(TOP_CONFIG))
	test -s $(FLAT_ESTIMATE)/tsb_slice.spef
	test -s $(FLAT_ESTIMATE)/tsb.spef

flat-timing-estimate: flat-estimate
	$(MAKE) --no-print-directory flat-timing port-skew -k FLAT_OUT=$(FLAT_ESTIMATE) FLAT_ESTIMATED=1 \
		FLAT_TOP_VERILOG=$(FLAT_ESTIMATE)/tsb.v FLAT_TOP_SPEF=$(FLAT_ESTIMATE)/tsb.spef \
		FLAT_SLICE_VERILOG=$(FLAT_ESTIMATE)/tsb_slice.v FLAT_SLICE_SPEF=$(FLAT_ESTIMATE)/tsb_slice.spef

# ===========================================================================
# Worst slack of each long bus
# ===========================================================================
# The same flat runs with scripts/bus_slack.tcl as their hook. The runs
# themselves fail while flat timing fails, so only the hook's own failures
# and a missing table fail this target.
.PHONY: bus-slack
bus-slack:
	-$(flat_runs) FLAT_OUT=$(FLAT)/bus FLAT_HOOK=scripts/bus_slack.tcl \
		$(FLAT)/bus/timing-func-slow.rpt $(FLAT)/bus/timing-func-fast.rpt
	! grep -h '^FAIL  bus ' $(FLAT)/bus/timing-func-slow.rpt $(FLAT)/bus/timing-func-fast.rpt
	grep -h -A11 '^Worst' $(FLAT)/bus/timing-func-slow.rpt $(FLAT)/bus/timing-func-fast.rpt
