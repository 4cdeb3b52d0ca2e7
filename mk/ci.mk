# ---------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ---------------------------------------------------------------------------
SIGNOFF_CI_GROUPS := lock,design,bench,mutants

.PHONY: ci ci-function ci-slice-flow ci-model

ci-function:
	signoff lock
	signoff run signoff/tsb.toml --only $(SIGNOFF_CI_GROUPS) --out build/signoff/ci-tsb
	signoff run signoff/tsb_slice.toml --only lock,design --out build/signoff/ci-tsb_slice

ci-model:
	python3 model/tsb_model.py --self-test

ci-slice-flow: slice-check slice-early top-early

ci:
	$(MAKE) ci-model
	$(MAKE) -j2 ci-function ci-slice-flow
