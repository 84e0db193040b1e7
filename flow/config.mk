# Limoges-MHD synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = mhd
export PLATFORM = ihp-sg13g2

MHD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# Work folders
export WORK_HOME ?= $(MHD_ROOT)/build/flow/orfs

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(MHD_ROOT)/rtl/*.sv))
export SDC_FILE = $(MHD_ROOT)/constraints/mhd_func.sdc
export VERILOG_TOP_PARAMS ?= NUM_BINS 4

# Macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Map for the slow corner, at which the block is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND = slang
