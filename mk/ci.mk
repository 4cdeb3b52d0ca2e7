# ---------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------------------
.PHONY: ci ci-function ci-flow

# RTL, bench, coverage and mutants of the top; the slice is tested where it
# stands, with its coverage
ci-function:
	signoff lock
	signoff run signoff/tsb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-tsb
	signoff run signoff/tsb_slice.toml --only lock,design,bench,coverage -j 2 --out build/signoff/ci-tsb_slice

# Slice through placement with its checks, then the top's constraints on
# its netlist, which needs the slice's abstract
ci-flow:
	$(MAKE) slice-place
	$(MAKE) slice-check slice-check-bad slice-early
	$(MAKE) slice-abstract
	$(MAKE) top-early

ci:
	python3 model/tsb_model.py --self-test
	python3 -m docutils --halt=warning doc/spec.rst /dev/null
	python3 -m docutils --halt=warning doc/interface.rst /dev/null
	python3 -m docutils --halt=warning doc/design_review.rst /dev/null
	$(MAKE) four-state-reset four-state-reset-bad
	$(MAKE) -j2 ci-function ci-flow
