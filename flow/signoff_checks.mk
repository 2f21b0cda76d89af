# Sign-off checks of our own, for what signoff does not judge

CHECKS ?= build/checks
CHECK_THREADS ?= 3
SLICE_SIGNOFF_OUT ?= build/signoff/dbt_slice
CORE_SIGNOFF_OUT ?= build/signoff/dbt_core
UTIL_SLICE_DB ?= $(SLICE)/6_final.odb
UTIL_CORE_DB ?= $(CORE)/6_final.odb
TM2_GDS ?= $(CORE)/6_final.gds
ANTENNA_GDS ?= $(CORE)/6_final.gds
ANTENNA_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS := flow/signoff_checks
SELFTEST := $(CHECKS)/selftest

.PHONY: own-checks flat-timing flat-timing-selftest budget-record budget-record-selftest util-channels \
  util-channels-selftest tm2-spacing tm2-spacing-selftest ir-sum ir-sum-selftest antenna-gds antenna-gds-selftest

# Every check runs even when an earlier one fails. make signoff runs
# antenna-gds on its own, beside the top's sign-off.
OWN_CHECK_NAMES ?= flat-timing budget-record util-channels tm2-spacing ir-sum antenna-gds
own-checks:
	@status=0; \
	for check in $(OWN_CHECK_NAMES); do \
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

# Antenna ratios on the top's final GDS, with the slices and SRAMs inside

# The kit's deck in its strict form, on the whole GDS. signoff's antenna
# check reads the slice and the SRAMs only through their LEFs.
ANTENNA_RUN = $(OWN_CHECKS)/strict_antenna_deck.sh $(1)/strict.drc && \
  { klayout -b -r $(1)/strict.drc -rd input=$(2) -rd topcell=$(3) -rd report=$(abspath $(1))/antennas.lyrdb -rd threads=$(ANTENNA_THREADS) \
    > $(1)/klayout.log 2>&1 || { echo "FAIL antenna-gds $(3) can't run: klayout stopped, see $(1)/klayout.log"; exit 1; }; }

antenna-gds:
	@rm -rf $(CHECKS)/antenna && mkdir -p $(CHECKS)/antenna
	@$(call ANTENNA_RUN,$(CHECKS)/antenna,$(ANTENNA_GDS),dbt_core)
	openroad -python -exit $(OWN_CHECKS)/antenna_gds.py --report $(CHECKS)/antenna/antennas.lyrdb --label dbt_core \
	  --db $(CORE)/6_final.odb --block dbt_slice=$(SLICE)/6_final.odb --list $(CHECKS)/antenna/gates.txt \
	  | tee $(CHECKS)/antenna-gds.out

# Of three inverters on long Metal2 lines, the bare one and the one whose
# diode joins only over Metal3 must fail, and the one whose diode joins on
# Metal1 must pass.
antenna-gds-selftest:
	@rm -rf $(SELFTEST)/antenna && mkdir -p $(SELFTEST)/antenna
	$(KLAYOUT_PYTHON) $(OWN_CHECKS)/draw_antenna_case.py $(SELFTEST)/antenna/case.gds
	@$(call ANTENNA_RUN,$(SELFTEST)/antenna,$(SELFTEST)/antenna/case.gds,antenna_case)
	! openroad -python -exit $(OWN_CHECKS)/antenna_gds.py --report $(SELFTEST)/antenna/antennas.lyrdb --label antenna_case \
	  --list $(SELFTEST)/antenna/gates.txt | tee $(SELFTEST)/antenna/check.out
	grep -q "^FAIL antenna-gds antenna_case 4 gates of 4 cells with markers, worst metal ratio 414" $(SELFTEST)/antenna/check.out
	test "$$(grep -c ' at (0.72, 1[0-9]\.' $(SELFTEST)/antenna/gates.txt)" -eq 0
