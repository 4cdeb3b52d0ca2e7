# ---------------------------------------------------------------------------
# netlist_sim.mk  Scan shift and latency simulations of the final netlists
# ---------------------------------------------------------------------------
FLOW_HOME         ?= /opt/orfs/flow
NETLIST_SIM       := build/netlist_sim
NETLIST_TOP_ODB   ?= build/tsb/results/6_final.odb
NETLIST_SLICE_ODB ?= build/tsb_slice/results/6_final.odb
NETLIST_BAD       := $(TMPDIR)/netlist_sim_bad

# Each database gets its own Verilog name, so that a netlist of another
# stage is never taken for the one asked for.
NETLIST_TOP   := $(NETLIST_SIM)/tsb.$(notdir $(basename $(NETLIST_TOP_ODB))).v
NETLIST_SLICE := $(NETLIST_SIM)/tsb_slice.$(notdir $(basename $(NETLIST_SLICE_ODB))).v
NETLIST_ARGS   = --top $(NETLIST_TOP) --slice $(NETLIST_SLICE) \
	--top-odb $(NETLIST_TOP_ODB) --slice-odb $(NETLIST_SLICE_ODB) --flow-home $(FLOW_HOME)

.PHONY: scan-shift-sim scan-shift-sim-bad netlist-latency-sim netlist-latency-sim-bad

# ===========================================================================
# Netlists
# ===========================================================================
# Physical-only cells have no simulation model and are left out.
define write_netlist
	mkdir -p $(NETLIST_SIM)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $(1) $(2) \
		> $(2:.v=.tcl)
	openroad -no_init -no_splash -exit $(2:.v=.tcl)
endef

$(NETLIST_TOP): $(NETLIST_TOP_ODB)
	$(call write_netlist,$<,$@)

$(NETLIST_SLICE): $(NETLIST_SLICE_ODB)
	$(call write_netlist,$<,$@)

# ===========================================================================
# Scan shift
# ===========================================================================
scan-shift-sim: $(NETLIST_TOP) $(NETLIST_SLICE)
	python3 scripts/scan_shift_sim.py $(NETLIST_ARGS) \
		--out $(NETLIST_SIM)/scan_shift --report $(NETLIST_SIM)/scan_shift_sim.txt

# The check must also be seen to fail. The copy of the top netlist has the
# scan input of its first flop cut, and only a run that names the open pin
# passes here.
scan-shift-sim-bad: $(NETLIST_TOP) $(NETLIST_SLICE)
	rm -rf $(NETLIST_BAD)/scan && mkdir -p $(NETLIST_BAD)/scan
	awk '!cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI()"); cut = 1 } { print }' \
		$(NETLIST_TOP) > $(NETLIST_BAD)/scan/tsb.v
	if python3 scripts/scan_shift_sim.py $(NETLIST_ARGS) --top $(NETLIST_BAD)/scan/tsb.v \
		--top-odb '' --out $(NETLIST_BAD)/scan --report $(NETLIST_SIM)/scan_shift_sim_bad.txt; then \
		echo "scan_shift_sim passed a netlist with a cut chain"; exit 1; fi
	grep -q '^MISS  chain [0-9]*: .* pin SI is open' $(NETLIST_SIM)/scan_shift_sim_bad.txt

# ===========================================================================
# Latencies
# ===========================================================================
netlist-latency-sim: $(NETLIST_TOP) $(NETLIST_SLICE)
	python3 scripts/netlist_latency_sim.py $(NETLIST_ARGS) \
		--out $(NETLIST_SIM)/latency --report $(NETLIST_SIM)/netlist_latency_sim.txt

# Run with a verdict limit of 5 cycles, which the design's 6 must miss.
netlist-latency-sim-bad: $(NETLIST_TOP) $(NETLIST_SLICE)
	mkdir -p $(NETLIST_BAD)/latency
	if python3 scripts/netlist_latency_sim.py $(NETLIST_ARGS) --verdict-limit 5 \
		--out $(NETLIST_BAD)/latency --report $(NETLIST_SIM)/netlist_latency_sim_bad.txt; then \
		echo "netlist_latency_sim passed a verdict over its limit"; exit 1; fi
	grep -q '^MISS  verdict latency' $(NETLIST_SIM)/netlist_latency_sim_bad.txt
