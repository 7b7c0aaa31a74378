# ============================================================
# config.mk
# Weight engine partition flow settings
# ============================================================

export DESIGN_NAME     = sic_weight
export DESIGN_NICKNAME = sic_weight

SIC_RTL_PREFIXES = sic_weight sic_sram_256x128 sic_sram_2p_64x64 sic_sync

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

export SDC_FILE = $(SIC_ROOT)/constraints/sic_weight_func.sdc
export SIC_SDC  = $(SDC_FILE)
export SIC_FLOW = 1

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

SIC_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                 $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SIC_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------

# Synthesis gives 4,270 um2 of cells, which grew to 4,980 in placement
# with scan and repair, beside 5,852 um2 of SRAM and 80 um2 of taps: 52%
# asks for 21,200 um2 of core. The 84 um SRAMs stand on the south edge
# under a 31 um strip for the bus input registers, so the height stays and
# the width follows (3,445 sites).
export DIE_AREA  = 0 0 187.11 115.02
export CORE_AREA = 0.54 0.54 186.57 114.48

export PLACE_DENSITY     = 0.60
export MAX_ROUTING_LAYER = M6

export SIC_SCAN_CHAINS = clk 0
export SIC_UTILISATION = 52 3
