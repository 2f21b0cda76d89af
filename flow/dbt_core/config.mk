# ORFS synthesis of dbt_core; the later stages are our own scripts
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dbt_core
export DESIGN_NICKNAME = dbt_core

# The slice's RTL gives its ports, and it stays a black box here.
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_BLACKBOXES = dbt_slice
# The RTL's immediate assertions need the SystemVerilog frontend.
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = constraints/dbt_core.func.sdc

# The SDC takes its periods from variables, which the platform's scan of
# the file cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 8320

# macros; the slice's SRAM is needed only to read the slice's RTL
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Map at the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# The area script maps for delay and gave faster logic on this kit.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
