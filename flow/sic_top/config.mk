# ============================================================
# config.mk
# Top level flow settings
# ============================================================

export DESIGN_NAME     = sic_top
export DESIGN_NICKNAME = sic_top

SIC_RTL_PREFIXES = sic_

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

export SDC_FILE = $(SIC_ROOT)/constraints/sic_top_func.sdc
export SIC_SDC  = $(SDC_FILE)
export SIC_FLOW = 1

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------

SIC_BLOCKS          ?= $(SIC_ROOT)/build/flow
SIC_BLOCK_NAMES      = sic_bank sic_weight
SIC_BLOCK_LEFS       = $(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block).lef)
SIC_SLOW_BLOCK_LIBS  = $(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block)_slow.lib)
SIC_FAST_BLOCK_LIBS  = $(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block)_fast.lib)

# ------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------

# One row of partitions with a 10 um channel to the north.
export DIE_AREA  = 0 0 830.52 136.08
export CORE_AREA = 0.54 0.54 829.98 135.54

export PLACE_DENSITY     = 0.55
export MAX_ROUTING_LAYER = M7

export SIC_SCAN_CHAINS = clk 0 pclk 1
