# dbt_core and its partition dbt_slice: synthesis through placement, views and checks
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
SLICE_RTL ?= rtl/dbt_slice.f
CORE_RTL ?= rtl/dbt_core.f
SLICE_SIGNOFF ?= signoff/dbt_slice.toml
CORE_SIGNOFF ?= signoff/dbt_core.toml

SLICE := build/dbt_slice
CORE := build/dbt_core
OPENROAD := nice openroad -no_init -exit
ORFS := MAKEFLAGS= nice make --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)
ORFS_RESULTS := results/ihp-sg13g2

SLICE_RTL_FILES := $(shell cat $(SLICE_RTL) 2>/dev/null)
CORE_RTL_FILES := $(shell cat $(CORE_RTL) $(SLICE_RTL) 2>/dev/null | awk '!seen[$$0]++')

# Each level has its settings; the top reads the slice's too, never the reverse.
SLICE_COMMON := flow/slice_settings.tcl flow/scripts/libraries.tcl
CORE_COMMON := $(SLICE_COMMON) flow/core_settings.tcl
SLICE_SDC := constraints/dbt_slice.func.sdc constraints/dbt_slice.budget_v2.tcl
CORE_SDC := constraints/dbt_core.func.sdc
SLICE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
CORE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist

# The top reads the routed slice's views. SLICE_VIEW_DIR=$(SLICE) gives the
# placed slice's views instead, for early work on the top.
SLICE_VIEW_DIR ?= $(SLICE)/routed
SLICE_LEF := $(SLICE_VIEW_DIR)/dbt_slice.lef
SLICE_LIBS := $(SLICE_VIEW_DIR)/dbt_slice_slow.lib $(SLICE_VIEW_DIR)/dbt_slice_fast.lib
SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIBS)
BLOCK_LIBS := slow $(SLICE_VIEW_DIR)/dbt_slice_slow.lib fast $(SLICE_VIEW_DIR)/dbt_slice_fast.lib
PLACED_SLICE_VIEWS := $(SLICE)/dbt_slice.lef $(SLICE)/dbt_slice_slow.lib $(SLICE)/dbt_slice_fast.lib

# A stage reruns when the content of its inputs changes, not their dates:
# its stamp holds the inputs' hash and is rewritten only when that moves.
# $(1) output, $(2) inputs, $(3) log, $(4) command
define stage
$(1).stamp: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1): $(1).stamp
	@mkdir -p $$(@D)/logs
	@echo "$(notdir $(1)): $(3)"
	@start=$$$$(date +%s); { $(4); } > $$(@D)/logs/$(3) 2>&1 || { tail -40 $$(@D)/logs/$(3); exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> build/stage_times.txt
endef

.PHONY: FORCE ci ci-function formal mutant-proofs synth-slice floorplan-slice place-slice abstract-slice synth-core floorplan-core place-core images \
  check-floorplan check-floorplan-selftest early early-slice early-core ci-flow clean
FORCE:

# dbt_slice

$(eval $(call stage,$(SLICE)/1_synth.v,flow/dbt_slice/config.mk $(SLICE_RTL) $(SLICE_RTL_FILES) $(SLICE_SDC),1_synth.log,\
  rm -rf $(SLICE)/orfs && \
  $(ORFS) DESIGN_CONFIG=flow/dbt_slice/config.mk WORK_HOME=$(SLICE)/orfs RTL_LIST=$(SLICE_RTL) \
    $(SLICE)/orfs/$(ORFS_RESULTS)/dbt_slice/base/1_2_yosys.v && \
  cp $(SLICE)/orfs/$(ORFS_RESULTS)/dbt_slice/base/1_2_yosys.v $(SLICE)/1_synth.v))

$(eval $(call stage,$(SLICE)/2_floorplan.odb,$(SLICE)/1_synth.v flow/scripts/slice_floorplan.tcl $(SLICE_COMMON) $(SLICE_SDC),2_floorplan.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl NETLIST=$(SLICE)/1_synth.v OUT_DB=$(SLICE)/2_floorplan.odb $(OPENROAD) flow/scripts/slice_floorplan.tcl))

$(eval $(call stage,$(SLICE)/2_scan.odb,$(SLICE)/2_floorplan.odb flow/scripts/scan_insert.tcl $(SLICE_COMMON) $(SLICE_SDC),2_scan.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/2_floorplan.odb OUT_DB=$(SLICE)/2_scan.odb MACROS=$(SLICE_MACROS) \
    SDC=constraints/dbt_slice.func.sdc $(OPENROAD) flow/scripts/scan_insert.tcl))

$(eval $(call stage,$(SLICE)/2_pdn.odb,$(SLICE)/2_scan.odb flow/scripts/slice_pdn.tcl $(SLICE_COMMON),2_pdn.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/2_scan.odb OUT_DB=$(SLICE)/2_pdn.odb $(OPENROAD) flow/scripts/slice_pdn.tcl))

$(eval $(call stage,$(SLICE)/3_global.odb,$(SLICE)/2_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(SLICE_COMMON) $(SLICE_SDC),3_global.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/2_pdn.odb OUT_DB=$(SLICE)/3_global.odb MACROS=$(SLICE_MACROS) \
    SDC=constraints/dbt_slice.func.sdc CHAIN_FILE=$(SLICE)/scan_chains.txt $(OPENROAD) flow/scripts/global_place.tcl))

$(eval $(call stage,$(SLICE)/3_repair.odb,$(SLICE)/3_global.odb flow/scripts/repair.tcl $(SLICE_COMMON) $(SLICE_SDC),3_repair.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/3_global.odb OUT_DB=$(SLICE)/3_repair.odb MACROS=$(SLICE_MACROS) \
    SDC=constraints/dbt_slice.func.sdc $(OPENROAD) flow/scripts/repair.tcl))

$(eval $(call stage,$(SLICE)/3_place.odb,$(SLICE)/3_repair.odb flow/scripts/detail_place.tcl flow/scripts/share_ties.tcl $(SLICE_COMMON) $(SLICE_SDC),3_place.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/3_repair.odb OUT_DB=$(SLICE)/3_place.odb OUT_DEF=$(SLICE)/3_place.def \
    MACROS=$(SLICE_MACROS) SDC=constraints/dbt_slice.func.sdc $(OPENROAD) flow/scripts/detail_place.tcl))

# Views of the placed slice, one corner per session
$(eval $(call stage,$(SLICE)/dbt_slice.lef,$(SLICE)/3_place.odb flow/scripts/slice_abstract.tcl $(SLICE_COMMON) $(SLICE_SDC),abstract_lef.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/3_place.odb CORNER=typ OUT_LIB=$(SLICE)/dbt_slice_typ.lib OUT_LEF=$(SLICE)/dbt_slice.lef \
    $(OPENROAD) flow/scripts/slice_abstract.tcl))
$(foreach corner,slow fast,$(eval $(call stage,$(SLICE)/dbt_slice_$(corner).lib,$(SLICE)/3_place.odb flow/scripts/slice_abstract.tcl $(SLICE_COMMON) $(SLICE_SDC),abstract_$(corner).log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/3_place.odb CORNER=$(corner) OUT_LIB=$(SLICE)/dbt_slice_$(corner).lib \
    $(OPENROAD) flow/scripts/slice_abstract.tcl)))

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_pdn.odb
place-slice: $(SLICE)/3_place.odb
abstract-slice: $(PLACED_SLICE_VIEWS)

# dbt_core, with the slice as a black box in synthesis and its abstract after

$(eval $(call stage,$(CORE)/1_synth.v,flow/dbt_core/config.mk flow/scripts/strip_block_parameters.py $(CORE_RTL) $(SLICE_RTL) $(CORE_RTL_FILES) $(CORE_SDC),1_synth.log,\
  rm -rf $(CORE)/orfs && \
  $(ORFS) DESIGN_CONFIG=flow/dbt_core/config.mk WORK_HOME=$(CORE)/orfs RTL_FILES="$(CORE_RTL_FILES)" \
    $(CORE)/orfs/$(ORFS_RESULTS)/dbt_core/base/1_2_yosys.v && \
  cp $(CORE)/orfs/$(ORFS_RESULTS)/dbt_core/base/1_2_yosys.v $(CORE)/1_synth.v && \
  python3 flow/scripts/strip_block_parameters.py dbt_slice $(CORE)/1_synth.v))

$(eval $(call stage,$(CORE)/2_floorplan.odb,$(CORE)/1_synth.v $(SLICE_VIEWS) flow/scripts/core_floorplan.tcl $(CORE_COMMON) $(CORE_SDC),2_floorplan.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl NETLIST=$(CORE)/1_synth.v OUT_DB=$(CORE)/2_floorplan.odb BLOCK_LEF=$(SLICE_LEF) \
    BLOCK_LIBS="$(BLOCK_LIBS)" $(OPENROAD) flow/scripts/core_floorplan.tcl))

$(eval $(call stage,$(CORE)/2_scan.odb,$(CORE)/2_floorplan.odb $(SLICE_LIBS) flow/scripts/scan_insert.tcl $(CORE_COMMON) $(CORE_SDC),2_scan.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/2_floorplan.odb OUT_DB=$(CORE)/2_scan.odb MACROS=$(CORE_MACROS) \
    BLOCK_LIBS="$(BLOCK_LIBS)" SDC=constraints/dbt_core.func.sdc $(OPENROAD) flow/scripts/scan_insert.tcl))

$(eval $(call stage,$(CORE)/2_pdn.odb,$(CORE)/2_scan.odb flow/scripts/core_pdn.tcl $(CORE_COMMON),2_pdn.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/2_scan.odb OUT_DB=$(CORE)/2_pdn.odb SOURCES=$(CORE)/power_sources.txt \
    $(OPENROAD) flow/scripts/core_pdn.tcl))

$(eval $(call stage,$(CORE)/3_global.odb,$(CORE)/2_pdn.odb $(SLICE_LIBS) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(CORE_COMMON) $(CORE_SDC),3_global.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/2_pdn.odb OUT_DB=$(CORE)/3_global.odb MACROS=$(CORE_MACROS) BLOCK_LIBS="$(BLOCK_LIBS)" \
    SDC=constraints/dbt_core.func.sdc CHAIN_FILE=$(CORE)/scan_chains.txt $(OPENROAD) flow/scripts/global_place.tcl))

$(eval $(call stage,$(CORE)/3_repair.odb,$(CORE)/3_global.odb $(SLICE_LIBS) flow/scripts/repair.tcl $(CORE_COMMON) $(CORE_SDC),3_repair.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/3_global.odb OUT_DB=$(CORE)/3_repair.odb MACROS=$(CORE_MACROS) BLOCK_LIBS="$(BLOCK_LIBS)" \
    SDC=constraints/dbt_core.func.sdc $(OPENROAD) flow/scripts/repair.tcl))

$(eval $(call stage,$(CORE)/3_place.odb,$(CORE)/3_repair.odb $(SLICE_LIBS) flow/scripts/detail_place.tcl $(CORE_COMMON) $(CORE_SDC),3_place.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/3_repair.odb OUT_DB=$(CORE)/3_place.odb OUT_DEF=$(CORE)/3_place.def MACROS=$(CORE_MACROS) \
    BLOCK_LIBS="$(BLOCK_LIBS)" SDC=constraints/dbt_core.func.sdc $(OPENROAD) flow/scripts/detail_place.tcl))

synth-core: $(CORE)/1_synth.v
floorplan-core: $(CORE)/2_pdn.odb
place-core: $(CORE)/3_place.odb

# Pictures of the placed levels; the slice's picture layout stands in for it at the top
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_IMAGE := klayout -zz -r flow/scripts/layout_image.py -rd layer_props=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1200

$(SLICE)/placed.png: $(SLICE)/3_place.odb flow/scripts/layout_image.py
	$(KLAYOUT_IMAGE) -rd layout=$(SLICE)/3_place.def -rd out=$@ -rd view_gds=$(SLICE)/placed_view.gds \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_MACROS).lef" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(SLICE_MACROS).gds"

# klayout finds relative LEF and GDS paths from the DEF's folder.
$(CORE)/placed.png: $(CORE)/3_place.odb $(SLICE)/placed.png flow/scripts/layout_image.py
	$(KLAYOUT_IMAGE) -rd layout=$(CORE)/3_place.def -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(CORE_MACROS).lef $(CURDIR)/$(SLICE_LEF)" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CORE_MACROS).gds $(CURDIR)/$(SLICE)/placed_view.gds"

# The routed top, with the slice's own layout in its four places
$(CORE)/routed.png: $(CORE)/6_final.def $(SLICE)/6_final.gds flow/scripts/layout_image.py
	$(KLAYOUT_IMAGE) -rd layout=$(CORE)/6_final.def -rd out=$@ \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(CORE_MACROS).lef $(CURDIR)/$(SLICE_LEF)" \
	  -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CORE_MACROS).gds $(CURDIR)/$(SLICE)/6_final.gds"

images: $(SLICE)/placed.png $(CORE)/placed.png

# Checks

SLICE_CHECK_DB ?= $(SLICE)/3_place.odb
CORE_CHECK_DB ?= $(firstword $(wildcard $(CORE)/3_place.odb $(CORE)/3_global.odb))

check-floorplan: $(SLICE_CHECK_DB)
	openroad -python -exit flow/check_floorplan.py --slice $(SLICE_CHECK_DB) $(if $(CORE_CHECK_DB),--core $(CORE_CHECK_DB))

# The check must fail on a copy of the slice with one SRAM turned over.
check-floorplan-selftest: $(SLICE)/3_global.odb
	@mkdir -p $(SLICE)/selftest
	IN_DB=$< OUT_DB=$(SLICE)/selftest/turned.odb $(OPENROAD) flow/scripts/turn_sram.tcl > $(SLICE)/selftest/turn.log 2>&1
	! openroad -python -exit flow/check_floorplan.py --slice $(SLICE)/selftest/turned.odb 2>&1 | tee $(SLICE)/selftest/check.log
	grep -q "^FAIL dbt_slice SRAM orientations" $(SLICE)/selftest/check.log

SLICE_EARLY_DB ?= $(SLICE)/3_place.odb

early-slice: $(SLICE_EARLY_DB)
	signoff run $(SLICE_SIGNOFF) --early $(SLICE_EARLY_DB)

early-core: $(CORE)/1_synth.v
	signoff run $(CORE_SIGNOFF) --early $(CORE)/1_synth.v

early: early-slice early-core

# What CI runs of the flow: the slice through global placement
ci-flow:
	$(MAKE) $(SLICE)/3_global.odb
	$(MAKE) check-floorplan SLICE_CHECK_DB=$(SLICE)/3_global.odb CORE_CHECK_DB=
	$(MAKE) early SLICE_EARLY_DB=$(SLICE)/3_global.odb

# Function, proof and flow checks of every landing
ci: ci-function formal ci-flow reset-sim

ci-function:
	signoff lock
	signoff run $(SLICE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/dbt_slice -j $(THREADS)
	signoff run $(CORE_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/dbt_core -j $(THREADS)

# Equivalence proofs of the slice's surviving lane mutants (run r11). The
# control tasks of the file must fail, and sby exits non-zero when any task
# ends otherwise or undecided.
mutant-proofs:
	@mkdir -p build/formal/mutants
	python3 formal/mutants/mutate.py build/formal/mutants/gates
	MUTANT_DIR=build/formal/mutants/gates sby -f -j 3 --prefix build/formal/mutants/slice formal/mutants/slice_mutants.sby
	MUTANT_DIR=build/formal/mutants/gates sby -f -j 3 --prefix build/formal/mutants/store formal/mutants/store_mutant.sby
	MUTANT_DIR=build/formal/mutants/gates sby -f -j 3 --prefix build/formal/mutants/delay formal/mutants/delay_mutant.sby

# Slice-to-merge credit link: no word lost, repeated or reordered. Window
# reads after their rows' writes, bounded to 60 cycles from the reset, and a
# copy of the window controller without its read hold, which must fail that.
formal:
	@mkdir -p build/formal/read_order_unheld
	sby -f -j 2 --prefix build/formal/cluster_link formal/cluster_link.sby
	sed 's/ && !read_held;$$/;/' rtl/window_ctrl.sv > build/formal/read_order_unheld/window_ctrl.sv
	! cmp -s rtl/window_ctrl.sv build/formal/read_order_unheld/window_ctrl.sv
	UNHELD_RTL=build/formal/read_order_unheld sby -f -j 2 --prefix build/formal/read_order formal/read_order.sby reads held unheld_reads unheld_filled

clean:
	rm -rf $(SLICE) $(CORE)

# Scan shift and four-state reset simulations
include flow/checks.mk

# Top: clock tree, routing, fill and GDS
include flow/core_route.mk

# Slice: clock tree, routing, fill, GDS and routed views
include flow/slice_route.mk

# Own sign-off checks: flat timing, budget record, utilisation and channels,
# TM2.bR spacing, the IR sum and antennas on the top's GDS
-include flow/signoff_checks.mk

# Whole sign-off

# Both levels from the checkout to GDS, the sign-off command at each level,
# then our own checks on the final databases. Every step runs even when an
# earlier one fails, and the target fails unless every level says SIGNOFF
# PASS and every own check passes. The slice's sign-off runs beside the
# top's build, and the top's starts once the slice's has ended, so that the
# two runs never write runs/signoff.csv at once. The antenna check of the
# top's GDS runs beside the top's sign-off, since it takes about as long.
# Each run records its figures there (--record), which the record check of
# later runs and of the release bars compares with. The release bars (make
# release) run after a whole make signoff, in folders of their own, since
# signoff does not record and apply the release bars in one run.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?= --record

# The top's DRC deck runs its parts side by side, and with four jobs they
# took up to 14 GB each next to the rest of the run (run r10). Two jobs
# kept the whole deck under 3 GB a part.
SIGNOFF_THREADS_dbt_slice ?= $(SIGNOFF_THREADS)
SIGNOFF_THREADS_dbt_core ?= 2
LEVEL_SIGNOFF = signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(SIGNOFF_THREADS_$(1)) $(SIGNOFF_FLAGS) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1; tail -1 $(SIGNOFF_OUT)/$(1).log; tail -1 $(SIGNOFF_OUT)/$(1).log | grep -q "SIGNOFF PASS"

.PHONY: signoff release handoff power-sources
TIMED = start=$$(date +%s); $(2); result=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" >> build/stage_times.txt; [ $$result -eq 0 ]
signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) gds-slice views-slice || status=1; \
	( $(call TIMED,signoff dbt_slice,$(call LEVEL_SIGNOFF,dbt_slice)) ) & slice_run=$$!; \
	$(MAKE) gds-core || status=1; \
	$(MAKE) power-sources || status=1; \
	( $(call TIMED,antenna-gds,$(MAKE) antenna-gds) ) & antenna_run=$$!; \
	wait $$slice_run || status=1; \
	( $(call TIMED,signoff dbt_core,$(call LEVEL_SIGNOFF,dbt_core)) ) || status=1; \
	wait $$antenna_run || status=1; \
	( $(call TIMED,scan-sim,$(MAKE) scan-sim SCAN_SLICE_DB=$(SLICE)/6_final.odb SCAN_CORE_DB=$(CORE)/6_final.odb) ) || status=1; \
	( $(call TIMED,reset-sim,$(MAKE) reset-sim) ) || status=1; \
	( $(call TIMED,mutant-proofs,$(MAKE) mutant-proofs) ) || status=1; \
	( $(call TIMED,own-checks,$(MAKE) own-checks OWN_CHECK_NAMES="$(filter-out antenna-gds,$(OWN_CHECK_NAMES))" SLICE_SIGNOFF_OUT=$(SIGNOFF_OUT)/dbt_slice CORE_SIGNOFF_OUT=$(SIGNOFF_OUT)/dbt_core) ) || status=1; \
	$(MAKE) run-record; \
	if [ $$status -eq 0 ]; then echo "PASS signoff"; else echo "FAIL signoff"; fi; \
	exit $$status

# The release bars at both levels, on the databases of the last make signoff
RELEASE_OUT := build/release
RELEASE_LEVEL = signoff run signoff/$(1).toml --release --out $(RELEASE_OUT)/$(1) -j $(SIGNOFF_THREADS_$(1)) \
  > $(RELEASE_OUT)/$(1).log 2>&1; tail -1 $(RELEASE_OUT)/$(1).log; tail -1 $(RELEASE_OUT)/$(1).log | grep -q "SIGNOFF PASS"
release:
	@mkdir -p $(RELEASE_OUT); status=0; \
	( $(call RELEASE_LEVEL,dbt_slice) ) & slice_run=$$!; \
	( $(call RELEASE_LEVEL,dbt_core) ) || status=1; \
	wait $$slice_run || status=1; \
	exit $$status

# The kit's extra DRC rules on the top's final GDS, with the slice inside.
# The top's sign-off leaves them out, as a release over 10,000 cells does,
# while the slice's sign-off runs them. This check runs the top's
# configuration with them switched on, after a whole make signoff.
DRC_EXTRA_OUT := build/drc_extra
DRC_EXTRA_THREADS ?= 4
.PHONY: drc-extra
drc-extra:
	@mkdir -p $(DRC_EXTRA_OUT)
	@sed 's/^extra_rules = false$$/extra_rules = true/' signoff/dbt_core.toml > $(DRC_EXTRA_OUT)/dbt_core.toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_OUT)/dbt_core.toml || { echo "FAIL drc-extra: no extra_rules key to switch on"; exit 1; }
	@start=$$(date +%s); signoff run $(DRC_EXTRA_OUT)/dbt_core.toml --only drc --out $(DRC_EXTRA_OUT)/dbt_core -j $(DRC_EXTRA_THREADS) \
	  > $(DRC_EXTRA_OUT)/dbt_core.log 2>&1; echo "drc-extra dbt_core $$(( $$(date +%s) - start )) s" >> build/stage_times.txt; \
	  grep -E "^(PASS|FAIL|OPEN) +drc|^ *note:.*extra" $(DRC_EXTRA_OUT)/dbt_core.log; tail -1 $(DRC_EXTRA_OUT)/dbt_core.log; \
	  grep -Eq "^PASS +drc" $(DRC_EXTRA_OUT)/dbt_core.log

# What a run record needs: the commit, each stage's wall time (in the order
# the stages ran) and the checksums of every stage database, GDS and view.
.PHONY: run-record
run-record:
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  echo "threads $(THREADS)"; \
	  echo "stage times"; sed 's/^/  /' build/stage_times.txt 2>/dev/null || echo "  none recorded"; \
	  echo "checksums"; cd build && sha256sum $$(ls dbt_slice/*.odb dbt_slice/*.gds dbt_slice/*.v dbt_slice/scan_chains.txt dbt_slice/routed/*.lef dbt_slice/routed/*.lib \
	    dbt_core/*.odb dbt_core/*.gds dbt_core/*.v dbt_core/scan_chains.txt 2>/dev/null) | sed 's/^/  /'; \
	  echo "checksums without the writers' dates"; python3 $(CURDIR)/flow/scripts/content_sha.py $$(ls dbt_slice/*.gds dbt_slice/*.spef dbt_core/*.gds dbt_core/*.spef 2>/dev/null) | sed 's/^/  /'; } > build/run_record.txt
	@echo "run record in build/run_record.txt"

# The top's feed points in its sign-off configuration follow the grid.
power-sources: $(CORE)/2_pdn.odb
	python3 flow/scripts/power_sources.py $(CORE)/power_sources.txt $(CORE_SIGNOFF)

# Hand-off views

# What chip integration takes: both GDS files, the abstract and timing
# views of both levels, the final netlists and the parasitics that sign-off
# extracted, the SDC of each mode with its budgets written out as plain
# delays, both versions of the slice budgets, and the flat timing reports
# with the budget record. It needs a whole sign-off run first.
HANDOFF := build/handoff
HANDOFF_SDC = IN_DB=$(1) SPEF_SLOW=$(2)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(2)/parasitics/fast_1p32V_m40C.spef SDC=$(3) MACROS="$(4)" \
  BLOCK_LIBS="$(5)" OUT_SDC=$(6) $(OPENROAD) flow/scripts/handoff_sdc.tcl > $(6).log 2>&1 && \
  CHECK=1 IN_DB=$(1) MACROS="$(4)" BLOCK_LIBS="$(5)" OUT_SDC=$(6) $(OPENROAD) flow/scripts/handoff_sdc.tcl >> $(6).log 2>&1
# The top's views from its functional hand-off SDC, one corner a session:
# $(1) corner, $(2) the name of its parasitics, $(3) more settings
HANDOFF_SLICE_LIBS := $(foreach corner,slow typ fast,$(corner) $(SLICE_VIEW_DIR)/dbt_slice_$(corner).lib)
HANDOFF_VIEW = THREADS=$(THREADS) CORNER=$(1) IN_DB=$(CORE)/6_final.odb SPEF=$(SIGNOFF_OUT)/dbt_core/parasitics/$(2).spef \
  SDC=$(HANDOFF)/dbt_core/dbt_core.func.sdc BLOCK_LIBS="$(HANDOFF_SLICE_LIBS)" OUT_LIB=$(HANDOFF)/dbt_core/dbt_core_$(1).lib $(3) \
  $(OPENROAD) flow/scripts/core_views.tcl > $(HANDOFF)/dbt_core/dbt_core_$(1).lib.log 2>&1 || \
  { tail -20 $(HANDOFF)/dbt_core/dbt_core_$(1).lib.log; exit 1; }
handoff:
	@for file in $(SIGNOFF_OUT)/dbt_slice/layout/final.v $(SIGNOFF_OUT)/dbt_core/layout/final.v \
	  $(SIGNOFF_OUT)/dbt_slice/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/dbt_core/parasitics/slow_1p08V_125C.spef \
	  $(SIGNOFF_OUT)/dbt_core/parasitics/typ_1p20V_25C.spef $(SIGNOFF_OUT)/dbt_core/parasitics/fast_1p32V_m40C.spef \
	  $(SLICE)/6_final.gds $(CORE)/6_final.gds build/checks/budget_record.rst; do \
	  test -f $$file || { echo "FAIL handoff: $$file missing, run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dbt_slice $(HANDOFF)/dbt_core $(HANDOFF)/timing $(HANDOFF)/logs
	cp $(SLICE)/6_final.gds $(SLICE)/routed/dbt_slice.lef $(SLICE)/routed/dbt_slice_*.lib $(HANDOFF)/dbt_slice/
	cp $(SIGNOFF_OUT)/dbt_slice/layout/final.v $(HANDOFF)/dbt_slice/dbt_slice.v
	for spef in $(SIGNOFF_OUT)/dbt_slice/parasitics/*.spef; do cp $$spef $(HANDOFF)/dbt_slice/dbt_slice_$$(basename $$spef); done
	cp constraints/dbt_slice.budget.tcl $(HANDOFF)/dbt_slice/dbt_slice.budget_v1.tcl
	cp constraints/dbt_slice.budget_v2.tcl $(HANDOFF)/dbt_slice/dbt_slice.budget_v2.tcl
	for mode in func shift; do \
	  $(call HANDOFF_SDC,$(SLICE)/6_final.odb,$(SIGNOFF_OUT)/dbt_slice,constraints/dbt_slice.$$mode.sdc,$(SLICE_MACROS),,$(HANDOFF)/dbt_slice/dbt_slice.$$mode.sdc) || exit 1; \
	  $(call HANDOFF_SDC,$(CORE)/6_final.odb,$(SIGNOFF_OUT)/dbt_core,constraints/dbt_core.$$mode.sdc,$(CORE_MACROS),$(BLOCK_LIBS),$(HANDOFF)/dbt_core/dbt_core.$$mode.sdc) || exit 1; \
	done
	$(call HANDOFF_VIEW,typ,typ_1p20V_25C,OUT_LEF=$(HANDOFF)/dbt_core/dbt_core.lef)
	$(call HANDOFF_VIEW,slow,slow_1p08V_125C)
	$(call HANDOFF_VIEW,fast,fast_1p32V_m40C)
	mv $(HANDOFF)/dbt_slice/*.sdc.log $(HANDOFF)/dbt_core/*.sdc.log $(HANDOFF)/dbt_core/*.lib.log $(HANDOFF)/dbt_core/*.lib.sdc $(HANDOFF)/logs/
	cp $(CORE)/6_final.gds $(HANDOFF)/dbt_core/
	cp $(SIGNOFF_OUT)/dbt_core/layout/final.v $(HANDOFF)/dbt_core/dbt_core.v
	for spef in $(SIGNOFF_OUT)/dbt_core/parasitics/*.spef; do cp $$spef $(HANDOFF)/dbt_core/dbt_core_$$(basename $$spef); done
	cp -r build/checks/flat build/checks/budget_record.rst $(HANDOFF)/timing/
	{ echo "# dbt_core hand-off views from commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  echo "# sign-off runs: $$(for level in dbt_slice dbt_core; do printf '%s %s; ' $$level \
	    "$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1])).get("verdict", "no verdict"))' $(SIGNOFF_OUT)/$$level/report.json)"; done)"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST ! -path './logs/*' | sort | xargs sha256sum; } > $(HANDOFF)/MANIFEST
	@echo "hand-off views in $(HANDOFF)"
