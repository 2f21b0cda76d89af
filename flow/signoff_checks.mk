# Sign-off checks of our own, for what signoff does not judge

CHECKS ?= build/checks
CHECK_THREADS ?= 3
SLICE_SIGNOFF_OUT ?= build/signoff/dbt_slice
CORE_SIGNOFF_OUT ?= build/signoff/dbt_core
UTIL_SLICE_DB ?= $(SLICE)/6_final.odb
UTIL_CORE_DB ?= $(CORE)/6_final.odb
TM2_GDS ?= $(CORE)/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS := flow/signoff_checks
SELFTEST := $(CHECKS)/selftest

.PHONY: own-checks flat-timing flat-timing-selftest budget-record budget-record-selftest util-channels \
  util-channels-selftest tm2-spacing tm2-spacing-selftest ir-sum ir-sum-selftest

# Every check runs even when an earlier one fails.
own-checks:
	@status=0; \
	for check in flat-timing budget-record util-channels tm2-spacing ir-sum; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Flat timing

flat-timing:
	@mkdir -p $(CHECKS)
	python3 $(OWN_CHECKS)/flat_timing.py --core $(CORE_SIGNOFF_OUT) --slice $(SLICE_SIGNOFF_OUT) \
	  --out $(CHECKS)/flat --jobs $(CHECK_THREADS) | tee $(CHECKS)/flat-timing.out

# The functional clock at half its period must cost at least 1 ns of setup
# slack. Only the functional mode is run.
flat-timing-selftest:
	@rm -rf $(SELFTEST)/flat && mkdir -p $(SELFTEST)/flat
	sed 's/-period 8.32/-period 4.16/' constraints/dbt_core.func.sdc > $(SELFTEST)/flat/dbt_core.func.sdc
	! python3 $(OWN_CHECKS)/flat_timing.py --core $(CORE_SIGNOFF_OUT) --slice $(SLICE_SIGNOFF_OUT) \
	  --out $(SELFTEST)/flat --jobs $(CHECK_THREADS) --modes func --func-sdc $(SELFTEST)/flat/dbt_core.func.sdc \
	  | tee $(SELFTEST)/flat/check.out
	grep -q "^FAIL flat-timing .*func slow setup -[1-9]" $(SELFTEST)/flat/check.out

# Budget record

budget-record:
	@mkdir -p $(CHECKS)
	python3 $(OWN_CHECKS)/budget_record.py --slacks $(CHECKS)/flat/flat_slacks.csv --out $(CHECKS)/budget_record.rst \
	  | tee $(CHECKS)/budget-record.out

# Both versions present and every slack positive but one
BUDGET_V1 := $(firstword $(wildcard constraints/dbt_slice.budget_v1.tcl constraints/dbt_slice.budget.tcl))
SLACK_GROUPS := fe_sample seq cfg_in cluster_credit cfg_rdata cluster_out rst_n edge_in edge_out scan_in scan_out

budget-record-selftest:
	@rm -rf $(SELFTEST)/budget && mkdir -p $(SELFTEST)/budget/constraints
	cp $(BUDGET_V1) $(SELFTEST)/budget/constraints/dbt_slice.budget_v1.tcl
	sed 's/^set budget_version 1$$/set budget_version 2/' $(BUDGET_V1) > $(SELFTEST)/budget/constraints/dbt_slice.budget_v2.tcl
	{ echo group,mode,corner,check,slack_ns,parasitics; \
	  for group in $(SLACK_GROUPS); do for mode in func shift; do for corner in slow fast; do for check in setup hold; do \
	    echo $$group,$$mode,$$corner,$$check,0.5,both levels; \
	  done; done; done; done | sed '1s/,0.5,/,-0.1,/'; } > $(SELFTEST)/budget/flat_slacks.csv
	! python3 $(OWN_CHECKS)/budget_record.py --constraints $(SELFTEST)/budget/constraints \
	  --slacks $(SELFTEST)/budget/flat_slacks.csv --out $(SELFTEST)/budget/budget_record.rst | tee $(SELFTEST)/budget/check.out
	grep -q "^FAIL budget-record .* 1 negative: fe_sample func slow setup" $(SELFTEST)/budget/check.out

# Slice utilisation and channels between the slices

util-channels:
	@mkdir -p $(CHECKS)
	openroad -python -exit $(OWN_CHECKS)/util_channels.py --slice $(UTIL_SLICE_DB) --core $(UTIL_CORE_DB) \
	  | tee $(CHECKS)/util-channels.out

# The two east slices moved 20 um further east leave a 40 um channel.
util-channels-selftest:
	@rm -rf $(SELFTEST)/util && mkdir -p $(SELFTEST)/util
	openroad -python -exit $(OWN_CHECKS)/widen_channel.py $(UTIL_CORE_DB) $(SELFTEST)/util/wide.odb 20 > $(SELFTEST)/util/widen.log 2>&1
	! openroad -python -exit $(OWN_CHECKS)/util_channels.py --slice $(UTIL_SLICE_DB) --core $(SELFTEST)/util/wide.odb \
	  | tee $(SELFTEST)/util/check.out
	grep -q "^FAIL util-channels .*over: .*channels" $(SELFTEST)/util/check.out

# TopMetal2 wide-line spacing (TM2.bR)

tm2-spacing:
	@mkdir -p $(CHECKS)
	$(KLAYOUT_PYTHON) $(OWN_CHECKS)/tm2_spacing.py $(TM2_GDS) | tee $(CHECKS)/tm2-spacing.out

tm2-spacing-selftest:
	@rm -rf $(SELFTEST)/tm2 && mkdir -p $(SELFTEST)/tm2
	$(KLAYOUT_PYTHON) $(OWN_CHECKS)/draw_tm2_pair.py $(SELFTEST)/tm2/pair.gds
	! $(KLAYOUT_PYTHON) $(OWN_CHECKS)/tm2_spacing.py $(SELFTEST)/tm2/pair.gds | tee $(SELFTEST)/tm2/check.out
	grep -q "^FAIL tm2-spacing 1 places below 5 um, closest wide pair 4.00 um" $(SELFTEST)/tm2/check.out

# IR drop of both levels at the slice pins

ir-sum:
	@mkdir -p $(CHECKS)
	python3 $(OWN_CHECKS)/ir_sum.py --core $(CORE_SIGNOFF_OUT) --slice $(SLICE_SIGNOFF_OUT) | tee $(CHECKS)/ir-sum.out

ir-sum-selftest:
	@rm -rf $(SELFTEST)/ir && mkdir -p $(SELFTEST)/ir
	python3 $(OWN_CHECKS)/write_ir_case.py $(SELFTEST)/ir
	! python3 $(OWN_CHECKS)/ir_sum.py --core $(SELFTEST)/ir/core --slice $(SELFTEST)/ir/slice | tee $(SELFTEST)/ir/check.out
	grep -q "^FAIL ir-sum .*VDD 3.200%" $(SELFTEST)/ir/check.out
