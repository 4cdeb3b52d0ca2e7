# ---------------------------------------------------------------------------
# checks.mk  Own checks of targets that sign-off does not measure
# ---------------------------------------------------------------------------
CHECKS          := build/checks
CHECK_SLICE_ODB ?= build/tsb_slice/results/6_final.odb
CHECK_TOP_ODB   ?= build/tsb/results/6_final.odb

CHECK_ODB = openroad -python -no_splash -exit -threads 1

.PHONY: checks four-state-reset slvt-share area-check
.PHONY: checks-bad four-state-reset-bad slvt-share-bad area-check-bad

checks: four-state-reset slvt-share area-check

checks-bad: four-state-reset-bad slvt-share-bad area-check-bad

# ===========================================================================
# Four-state reset simulation
# ===========================================================================
four-state-reset:
	python3 scripts/four_state_reset.py --report $(CHECKS)/four_state_reset.txt

# A copy of the RTL without the verdict_valid reset term must give unknown
# samples of verdict_valid.
four-state-reset-bad:
	! python3 scripts/four_state_reset.py --break --report $(CHECKS)/four_state_reset_bad.txt
	grep -q '^[0-9]* failures$$' $(CHECKS)/four_state_reset_bad.txt
	grep -q '^FAIL  tsb: UNKNOWN .* verdict_valid ' $(CHECKS)/four_state_reset_bad.txt

# ===========================================================================
# SLVT share
# ===========================================================================
# The databases default to the final ones, so a level without a final
# database fails here.
slvt-share:
	$(CHECK_ODB) scripts/slvt_share.py --slice-odb $(CHECK_SLICE_ODB) --top-odb $(CHECK_TOP_ODB) \
		--report $(CHECKS)/slvt_share.txt

slvt-share-bad:
	! $(CHECK_ODB) scripts/slvt_share.py --slice-odb $(CHECK_SLICE_ODB) --top-odb $(CHECK_TOP_ODB) \
		--report $(CHECKS)/slvt_share_bad.txt --break
	grep -q '^[0-9]* failures$$' $(CHECKS)/slvt_share_bad.txt
	grep -q '^FAIL  tsb_slice: SLVT share .* is over' $(CHECKS)/slvt_share_bad.txt
	grep -q '^FAIL  total SLVT share .* is over' $(CHECKS)/slvt_share_bad.txt

# ===========================================================================
# Slice utilization, channels and placed counts
# ===========================================================================
area-check:
	$(CHECK_ODB) scripts/area_check.py --slice-odb $(CHECK_SLICE_ODB) --top-odb $(CHECK_TOP_ODB) \
		--report $(CHECKS)/area_check.txt

# Every planted fault must be reported: utilization, channel, SRAM count,
# unplaced cells and the cell count.
area-check-bad:
	! $(CHECK_ODB) scripts/area_check.py --slice-odb $(CHECK_SLICE_ODB) --top-odb $(CHECK_TOP_ODB) \
		--report $(CHECKS)/area_check_bad.txt --break
	grep -q '^[0-9]* failures$$' $(CHECKS)/area_check_bad.txt
	grep -q '^FAIL  slice utilization .* is outside' $(CHECKS)/area_check_bad.txt
	grep -q '^FAIL  the channel from .* is .* over' $(CHECKS)/area_check_bad.txt
	grep -q '^FAIL  the top holds 8 SRAMs of its own' $(CHECKS)/area_check_bad.txt
	grep -q '^FAIL  tsb_slice: .* instances are not placed' $(CHECKS)/area_check_bad.txt
	grep -q '^FAIL  .* cells are outside' $(CHECKS)/area_check_bad.txt
