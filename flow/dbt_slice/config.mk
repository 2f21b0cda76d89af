# ORFS synthesis of dbt_slice; the later stages are our own scripts
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = dbt_slice
export DESIGN_NICKNAME = dbt_slice

export VERILOG_FILES = $(shell cat $(RTL_LIST))
# The RTL's immediate assertions need the SystemVerilog frontend.
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = constraints/dbt_slice.func.sdc

# The SDC takes its period from a variable, which the platform's scan of
# the file cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 8320

# macros
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Map at the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# The area script maps for delay and gave faster logic on this kit.
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
