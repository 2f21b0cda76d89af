# dbt_core from the placed database to the GDS

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(eval $(call stage,$(CORE)/4_cts.odb,$(CORE)/3_place.odb $(SLICE_LIBS) flow/scripts/core_cts.tcl flow/scripts/reset_tree.tcl flow/scripts/ready_stem.tcl $(CORE_COMMON) $(CORE_SDC),4_cts.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/3_place.odb OUT_DB=$(CORE)/4_cts.odb MACROS=$(CORE_MACROS) BLOCK_LIBS="$(BLOCK_LIBS)" \
    SDC=constraints/dbt_core.func.sdc $(OPENROAD) flow/scripts/core_cts.tcl))

$(eval $(call stage,$(CORE)/5_route.odb,$(CORE)/4_cts.odb $(SLICE_LIBS) flow/scripts/core_route.tcl flow/scripts/ready_stem.tcl flow/scripts/guard_diodes.tcl $(CORE_COMMON) $(CORE_SDC),5_route.log,\
  mkdir -p $(CORE)/reports && \
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/4_cts.odb OUT_DB=$(CORE)/5_route.odb MACROS=$(CORE_MACROS) BLOCK_LIBS="$(BLOCK_LIBS)" \
    SDC=constraints/dbt_core.func.sdc REPORT_DIR=$(CORE)/reports $(OPENROAD) flow/scripts/core_route.tcl))

# Repairs on the routed wires, in rounds that stop when a round removes
# no violation (flow/scripts/eco.sh). The typical corner is judged too.
CORE_ECO_LIBS := $(BLOCK_LIBS) typ $(SLICE_VIEW_DIR)/dbt_slice_typ.lib
$(eval $(call stage,$(CORE)/6_eco.odb,$(CORE)/5_route.odb $(SLICE_LIBS) $(SLICE_VIEW_DIR)/dbt_slice_typ.lib flow/scripts/eco.sh flow/scripts/eco.tcl flow/scripts/guard_diodes.tcl $(CORE_COMMON) $(CORE_SDC),6_eco.log,\
  rm -rf $(CORE)/eco && mkdir -p $(CORE)/reports && \
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/5_route.odb OUT_DB=$(CORE)/6_eco.odb WORK=$(CORE)/eco \
    MAX_ROUNDS=3 MACROS=$(CORE_MACROS) BLOCK_LIBS="$(CORE_ECO_LIBS)" SDC=constraints/dbt_core.func.sdc REPORT_DIR=$(CORE)/reports \
    flow/scripts/eco.sh))

$(eval $(call stage,$(CORE)/6_final.odb,$(CORE)/6_eco.odb $(SLICE_LIBS) flow/scripts/core_finish.tcl $(CORE_COMMON) $(CORE_SDC),6_final.log,\
  THREADS=$(THREADS) SETTINGS=flow/core_settings.tcl IN_DB=$(CORE)/6_eco.odb OUT_DB=$(CORE)/6_final.odb OUT_DEF=$(CORE)/6_final.def OUT_SPEF=$(CORE)/6_final.spef \
    MACROS=$(CORE_MACROS) \
    BLOCK_LIBS="$(BLOCK_LIBS)" SDC=constraints/dbt_core.func.sdc $(OPENROAD) flow/scripts/core_finish.tcl))

$(CORE)/6_final.def: $(CORE)/6_final.odb
	@test -f $@

# The technology file names its LEFs from the DEF's folder, or the GDS
# loses its vias with only a warning.
$(CORE)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(SLICE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(@D) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(CORE_MACROS).lef \
	    $(SLICE_LEF) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

# The slice goes in from its own GDS once that is built. Until then its
# cell stays empty as a placeholder, and the merge is told to allow it. The
# SRAM's GDS holds empty placeholder cells too.
CORE_SLICE_GDS := $(wildcard $(SLICE)/6_final.gds)
CORE_GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(CORE_MACROS).gds $(CORE_SLICE_GDS)
CORE_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$(if $(CORE_SLICE_GDS),,|dbt_slice)

$(eval $(call stage,$(CORE)/6_final.gds,$(CORE)/6_final.def $(CORE)/klayout.lyt $(CORE_GDS_INPUTS),6_gds.log,\
  GDS_ALLOW_EMPTY='$(CORE_GDS_EMPTY)' nice klayout -zz -rd design_name=dbt_core -rd in_def=$(CORE)/6_final.def \
    -rd in_files="$(CORE_GDS_INPUTS)" -rd seal_file= -rd layer_map= -rd tech_file=$(CORE)/klayout.lyt \
    -rd out_file=$(CORE)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py))

.PHONY: cts-core route-core eco-core final-core gds-core signoff-core
cts-core: $(CORE)/4_cts.odb
route-core: $(CORE)/5_route.odb
eco-core: $(CORE)/6_eco.odb
final-core: $(CORE)/6_final.odb $(CORE)/6_final.def
gds-core: $(CORE)/6_final.gds

signoff-core: $(CORE)/6_final.odb $(CORE)/6_final.gds
	signoff run $(CORE_SIGNOFF)
