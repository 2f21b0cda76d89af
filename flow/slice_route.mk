# dbt_slice from the placed database to the GDS and its routed views

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_ROUTED_VIEWS := $(SLICE)/routed/dbt_slice.lef $(foreach corner,slow fast typ,$(SLICE)/routed/dbt_slice_$(corner).lib)

$(eval $(call stage,$(SLICE)/4_cts.odb,$(SLICE)/3_place.odb flow/scripts/slice_cts.tcl flow/scripts/reset_tree.tcl $(SLICE_COMMON) $(SLICE_SDC),4_cts.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/3_place.odb OUT_DB=$(SLICE)/4_cts.odb MACROS=$(SLICE_MACROS) \
    SDC=constraints/dbt_slice.func.sdc $(OPENROAD) flow/scripts/slice_cts.tcl))

$(eval $(call stage,$(SLICE)/5_route.odb,$(SLICE)/4_cts.odb flow/scripts/slice_route.tcl flow/scripts/guard_diodes.tcl $(SLICE_COMMON) $(SLICE_SDC),5_route.log,\
  mkdir -p $(SLICE)/reports && \
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/4_cts.odb OUT_DB=$(SLICE)/5_route.odb MACROS=$(SLICE_MACROS) \
    SDC=constraints/dbt_slice.func.sdc REPORT_DIR=$(SLICE)/reports $(OPENROAD) flow/scripts/slice_route.tcl))

# Repairs on the routed wires, in rounds that stop when a round removes
# no violation (flow/scripts/eco.sh).
$(eval $(call stage,$(SLICE)/6_eco.odb,$(SLICE)/5_route.odb flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/guard_diodes.tcl $(SLICE_COMMON) $(SLICE_SDC),6_eco.log,\
  rm -rf $(SLICE)/eco && mkdir -p $(SLICE)/reports && \
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/5_route.odb OUT_DB=$(SLICE)/6_eco.odb WORK=$(SLICE)/eco \
    MAX_ROUNDS=3 MACROS=$(SLICE_MACROS) SDC=constraints/dbt_slice.func.sdc REPORT_DIR=$(SLICE)/reports flow/scripts/eco.sh))

# The ECO stage must refuse a copy of the slice with one Metal5 short.
.PHONY: eco-gate-selftest
eco-gate-selftest: $(SLICE)/6_eco.odb
	@mkdir -p $(SLICE)/selftest
	IN_DB=$< OUT_DB=$(SLICE)/selftest/shorted.odb $(OPENROAD) flow/scripts/short_strap.tcl > $(SLICE)/selftest/short.log 2>&1
	! THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/selftest/shorted.odb OUT_DB=$(SLICE)/selftest/eco.odb \
	  WORK=$(SLICE)/selftest/eco MAX_ROUNDS=0 MACROS=$(SLICE_MACROS) SDC=constraints/dbt_slice.func.sdc REPORT_DIR=$(SLICE)/selftest \
	  flow/scripts/eco.sh 2>&1 | tee $(SLICE)/selftest/eco.log
	grep -q "router 1, antennas 0" $(SLICE)/selftest/eco.log
	test ! -e $(SLICE)/selftest/eco.odb

$(eval $(call stage,$(SLICE)/6_final.odb,$(SLICE)/6_eco.odb flow/scripts/slice_finish.tcl $(SLICE_COMMON) $(SLICE_SDC),6_final.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/6_eco.odb OUT_DB=$(SLICE)/6_final.odb OUT_DEF=$(SLICE)/6_final.def OUT_SPEF=$(SLICE)/6_final.spef \
    REPORT_DIR=$(SLICE)/reports MACROS=$(SLICE_MACROS) SDC=constraints/dbt_slice.func.sdc $(OPENROAD) flow/scripts/slice_finish.tcl))

$(SLICE)/6_final.def $(SLICE)/6_final.spef $(SLICE)/6_final_slow.spef $(SLICE)/6_final_fast.spef: $(SLICE)/6_final.odb
	@test -f $@

# The technology file names its LEFs from the DEF's folder. Streamed from
# anywhere else, the GDS would lose its vias with only a warning.
$(SLICE)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(@D) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SLICE_MACROS).lef \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

# The SRAM's GDS holds empty placeholder cells, which the merge may keep.
SLICE_GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SLICE_MACROS).gds
SRAM_PLACEHOLDERS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(eval $(call stage,$(SLICE)/6_final.gds,$(SLICE)/6_final.def $(SLICE)/klayout.lyt $(SLICE_GDS_INPUTS),6_gds.log,\
  GDS_ALLOW_EMPTY='$(SRAM_PLACEHOLDERS)' nice klayout -zz -rd design_name=dbt_slice -rd in_def=$(SLICE)/6_final.def \
    -rd in_files="$(SLICE_GDS_INPUTS)" -rd seal_file= -rd layer_map= -rd tech_file=$(SLICE)/klayout.lyt \
    -rd out_file=$(SLICE)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py))

# Views of the routed slice, one corner per session
$(eval $(call stage,$(SLICE)/routed/dbt_slice.lef,$(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/scripts/slice_views.tcl $(SLICE_COMMON) $(SLICE_SDC),views_lef.log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/6_final.odb SPEF=$(SLICE)/6_final.spef CORNER=typ OUT_LIB=$(SLICE)/routed/dbt_slice_typ.lib \
    OUT_LEF=$(SLICE)/routed/dbt_slice.lef $(OPENROAD) flow/scripts/slice_views.tcl))
$(SLICE)/routed/dbt_slice_typ.lib: $(SLICE)/routed/dbt_slice.lef
	@test -f $@
$(foreach corner,slow fast,$(eval $(call stage,$(SLICE)/routed/dbt_slice_$(corner).lib,$(SLICE)/6_final.odb $(SLICE)/6_final_$(corner).spef flow/scripts/slice_views.tcl $(SLICE_COMMON) $(SLICE_SDC),views_$(corner).log,\
  THREADS=$(THREADS) SETTINGS=flow/slice_settings.tcl IN_DB=$(SLICE)/6_final.odb SPEF=$(SLICE)/6_final_$(corner).spef CORNER=$(corner) OUT_LIB=$(SLICE)/routed/dbt_slice_$(corner).lib \
    $(OPENROAD) flow/scripts/slice_views.tcl)))

.PHONY: cts-slice route-slice eco-slice final-slice gds-slice views-slice signoff-slice
cts-slice: $(SLICE)/4_cts.odb
route-slice: $(SLICE)/5_route.odb
eco-slice: $(SLICE)/6_eco.odb
final-slice: $(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.spef
gds-slice: $(SLICE)/6_final.gds
views-slice: $(SLICE_ROUTED_VIEWS)

signoff-slice: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
	signoff run $(SLICE_SIGNOFF)
