# ---------------------------------------------------------------------------
# signoff.mk  Both levels to GDS, sign-off and the own checks
# ---------------------------------------------------------------------------
SIGNOFF_CHECKS := four-state-reset slvt-share area-check scan-shift-sim \
	netlist-latency-sim flat-timing port-skew

.PHONY: signoff signoff-build signoff-run

# Every step runs even when an earlier check fails, and the target fails at
# the end if any of them did. The list of failures is in build/signoff.txt.
signoff: signoff-build
	$(MAKE) signoff-run

signoff-build:
	$(MAKE) slice-gds
	$(MAKE) slice-abstract
	$(MAKE) top-gds

signoff-run:
	rm -f build/signoff.txt
	signoff run signoff/tsb_slice.toml -j 4 --out build/signoff/tsb_slice || echo tsb_slice >> build/signoff.txt
	signoff run signoff/tsb.toml -j 4 --out build/signoff/tsb || echo tsb >> build/signoff.txt
	$(foreach check,$(SIGNOFF_CHECKS),$(MAKE) $(check) || echo $(check) >> build/signoff.txt;)
	@if [ -s build/signoff.txt ]; then echo "failed:"; cat build/signoff.txt; exit 1; fi
