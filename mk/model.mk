# ---------------------------------------------------------------------------
# model.mk  Murphi protocol and pipeline models, run outside CI
# ---------------------------------------------------------------------------

MODEL_BUILD   := build/model
MODEL_NAMES   := tsb_protocol tsb_pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300

# Switches that break one rule each, with the check that must then fail
MODEL_MUTANTS := \
  tsb_protocol:PRESSURE_RULE:0 \
  tsb_protocol:DRAIN_EMPTY_ANSWER:0 \
  tsb_protocol:REPLAY_SUPPRESSES:0 \
  tsb_protocol:SPLIT_GRANULE_REPLAY:0 \
  tsb_protocol:BLOCKED_RULE:0 \
  tsb_protocol:REPLAY_FILL_WAITS:1 \
  tsb_pipeline:COLLISION_REPLAY:0 \
  tsb_pipeline:CLOSE_YIELDS:0 \
  tsb_pipeline:DRAIN_EMPTY_ANSWER:0 \
  tsb_pipeline:DONE_UNBLOCKS_NEW:0

.PHONY: model model-mutants

# ===========================================================================
# Models
# ===========================================================================

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any reported error fails the target and keeps no log
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	/usr/bin/time -f 'wall %e s' -o $@.time timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1
	grep -q '^	No error found\.' $@.run
	grep -v -e 'states explored in' -e 'liveness constraints' $@.run > $@
	cat $@.time >> $@
	rm -f $@.run $@.time
	grep -A2 -e 'State Space Explored' $@ | tail -1
	tail -1 $@

# ===========================================================================
# Mutants, each of which must be reported
# ===========================================================================

model-mutants:
	mkdir -p $(MODEL_BUILD)/mutants
	failed=0; \
	for mutant in $(MODEL_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; switch=$${rest%%:*}; value=$${rest#*:}; \
	  base=$(MODEL_BUILD)/mutants/$$name.$$switch; \
	  sed "s/^\(  $$switch *: *\)[0-9]*;/\1$$value;/" model/$$name.m > $$base.m; \
	  if cmp -s model/$$name.m $$base.m; then echo "$$mutant: switch not found"; failed=1; continue; fi; \
	  rumur --threads $(MODEL_THREADS) --output $$base.c $$base.m > /dev/null && \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1; \
	  if grep -q 'error(s) found' $$base.log; then \
	    echo "$$mutant: reported: $$(grep -m1 -e 'failed' -e 'violated' -e 'Assertion' -e 'undefined' $$base.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$mutant: NOT reported"; failed=1; \
	  fi; \
	done; \
	test $$failed = 0
