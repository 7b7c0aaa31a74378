# ============================================================
# config.mk
# Matrix bank partition flow settings
# ============================================================

export DESIGN_NAME     = sic_bank
export DESIGN_NICKNAME = sic_bank

SIC_RTL_PREFIXES = sic_bank sic_sram_64x256 sic_sync

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

export SDC_FILE = $(SIC_ROOT)/constraints/sic_bank_func.sdc
export SIC_SDC  = $(SDC_FILE)
export SIC_FLOW = 1

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

SIC_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SIC_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------

# Release 1.0 had 183.6 um of width for about 8,300 um2 of placed cells.
# The full adder mapping places 7,618 um2 (place-r20, taps included) beside
# 6,224 um2 of SRAM: 54% asks for about 25,600 um2 of core. The SRAM
# columns keep their 93.6 um at the south and the bus band its 26 um at the
# north, so the height stays and the spine narrows, to a width that stays
# a multiple of the 5.4 um strap pitch (53.8% on this die).
export DIE_AREA  = 0 0 178.2 146.34
export CORE_AREA = 0.54 0.54 177.66 145.8

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M6

export SIC_SCAN_CHAINS = clk 0
export SIC_UTILISATION = 54 3

# The ECO's incremental detailed routing stopped twice on scan-enable pins
# without access points, on nets that it had not touched (eco-b3), and the
# bank's ECO routed every net again on the kept guides. The cause was a
# kept net's wire cut on a gcell line through a pin's shape, which the
# incremental route took for a pin contact (runs record, "ECO routing stops
# on pins without access points"); eco.tcl now routes such nets again, so
# the bank's ECO routes only the nets that it changes.
# That full routing moved the paths that the first round had repaired:
# eco-b4 came out at -20.6 ps at SS where the round read +10.3 ps, since a
# slew buffer that its repair_design added (load_slew26216, 60 loads) got
# 52.6 ps of wire to its farthest load. A second round repairs on the
# routed and extracted wires and routes only the nets that it changes.
export SIC_ECO_ROUNDS = 2
# The second round (eco-b5) read +3.2 ps with the test inputs free, and
# sign-off then read -6.8 ps on 3 reciprocal paths: the last step swaps
# their logic cells to SLVT, which keeps every wire.
export SIC_ECO_SWAP = 1
