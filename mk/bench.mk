# ---------------------------------------------------------------------------
# bench.mk  Testbench runs and the reference model
# ---------------------------------------------------------------------------
.PHONY: bench bench-slice reference-model

bench:
	signoff run signoff/tsb.toml --only lock,design,bench --out build/signoff/bench

bench-slice:
	signoff run signoff/tsb_slice.toml --only lock,design,bench --out build/signoff/bench-slice

reference-model:
	python3 model/tsb_model.py --self-test
