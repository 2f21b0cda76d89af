# Scan shift and four-state reset simulations of our own

CHECKS := build/checks
CHECK_THREADS ?= 3
SCAN_SLICE_DB ?= $(SLICE)/3_place.odb
SCAN_CORE_DB ?= $(CORE)/3_place.odb

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest

# Every chain of both levels, shifted through the placed netlists. Both levels
# run even when the first fails.
scan-sim:
	@status=0; \
	THREADS=$(CHECK_THREADS) tests/scan_shift/run.sh dbt_slice $(SCAN_SLICE_DB) $(SLICE)/scan_chains.txt \
	  $(CHECKS)/scan/dbt_slice || status=1; \
	THREADS=$(CHECK_THREADS) tests/scan_shift/run.sh dbt_core $(SCAN_CORE_DB) $(CORE)/scan_chains.txt \
	  $(CHECKS)/scan/dbt_core || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS scan-sim"; else echo "FAIL scan-sim"; fi; \
	exit $$status

scan-sim-selftest:
	@THREADS=$(CHECK_THREADS) tests/scan_shift/selftest.sh $(SCAN_SLICE_DB) $(SLICE)/scan_chains.txt \
	  $(SCAN_CORE_DB) $(CORE)/scan_chains.txt $(CHECKS)/scan/selftest

reset-sim:
	@tests/reset_x/run.sh $(CHECKS)/reset/rtl

reset-sim-selftest:
	@tests/reset_x/selftest.sh $(CHECKS)/reset/selftest
