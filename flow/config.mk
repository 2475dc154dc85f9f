export DESIGN_NAME = rxfe
export DESIGN_NICKNAME = rxfe
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# SOURCES
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file))))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# MACROS
# The platform folder lacks the two-port views, so every SRAM view comes from the kit.
MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Flat, because the timing that binds crosses every cluster; registers keep their RTL names.
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
# Booth-encoded multipliers take a quarter fewer cells in the clusters and the LMS, and are faster.
export SYNTH_ARGS = -booth
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 9435
export VERILOG_TOP_PARAMS = NUM_CLUSTERS 3
