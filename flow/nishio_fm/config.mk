# ==============================================================================
# config.mk : synthesis and views of the top level nishio_fm
# ==============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../kit.mk)

export DESIGN_NAME     = nishio_fm
export DESIGN_NICKNAME = nishio_fm

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The partition is a hardened block here, read from its abstract.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.v))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/nishio_fm.sdc
export FUNC_SDC_FILE ?= $(PROJECT_ROOT)/constraints/nishio_fm.func.sdc

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

BUILD_DIR       ?= $(PROJECT_ROOT)/build
PARTITION_VIEWS  = $(BUILD_DIR)/volume_matcher/abstract

# Scripts that the shared stages source at the top only
export STAGE_HELPERS = $(PROJECT_ROOT)/flow/scripts/partition_clock.tcl \
                       $(PROJECT_ROOT)/flow/scripts/partition_diodes.tcl \
                       $(PROJECT_ROOT)/flow/scripts/partition_fence.tcl \
                       $(PROJECT_ROOT)/flow/nishio_fm/channel_repeaters.tcl

# The top's clock tree follows the partition's register latency.
export PARTITION_CLOCK_REPORT = $(BUILD_DIR)/volume_matcher/reports/5_1_grt.rpt

export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/volume_matcher.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/volume_matcher_slow.lib
export SLOW_LIB_FILES  = $(SLOW_STDCELL_LIB) $(PARTITION_VIEWS)/volume_matcher_slow.lib
export FAST_LIB_FILES  = $(FAST_STDCELL_LIB) $(PARTITION_VIEWS)/volume_matcher_fast.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES   = volume_matcher
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS    += sg13g2_slgcp_1 sg13g2_lgcp_1
