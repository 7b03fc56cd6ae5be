# ==========================================================================
# config.mk
# ORFS synthesis settings for mau
# ==========================================================================

MAU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME        = mau
export DESIGN_NICKNAME    = mau
export PLATFORM           = asap7

export VERILOG_FILES      = $(sort $(wildcard $(MAU_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(MAU_ROOT)/constraints/mau_flow.sdc

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The fakeregfile has no layout, so the GDS merge must accept empty cells.
export GDS_ALLOW_EMPTY    = fake.*

# --------------------------------------------------------------------------
# Library
# --------------------------------------------------------------------------

# LVT first, so flops, ties and clock buffers are LVT
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives ripple carries that miss 800 MHz.
# Without it, adders take the flow's Kogge-Stone carry unit.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Keep every module so that cells can be counted by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ABC_CLOCK_PERIOD_IN_PS  = 1250
