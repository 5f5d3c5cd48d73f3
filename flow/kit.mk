# ==============================================================================
# kit.mk : IHP SG13G2 views and corners for both levels
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

export PLATFORM = ihp-sg13g2
KIT_REF         = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

export TECH_LEF  = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF    = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export GDS_FILES = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LEFS   = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
SRAM_GDS    = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The slow corner is the aged copy written by the grade set-up; the fast corner
# is the kit's own, unaged.
GRADE_DIR ?= $(PROJECT_ROOT)/build/grade

# The aged names are given in full, so that no other file in the folder can
# stand in for them.
SLOW_STDCELL_LIB = $(wildcard $(GRADE_DIR)/sg13g2_stdcell_slow_1p08V_125C_eol.lib)
SLOW_SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(wildcard $(GRADE_DIR)/$(macro)_slow_1p08V_125C_eol.lib))
FAST_STDCELL_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_STDCELL_LIB  = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIBS    = $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

export SCAN_FLOP_MAP  = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                        sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
