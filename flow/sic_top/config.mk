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

# Synthesis takes the partitions as black boxes, so it needs no view of
# them and can run before they are placed.
export SYNTH_BLACKBOXES = sic_bank sic_weight

# The front end still elaborates the partitions' RTL, so it needs the SRAM
# views as black boxes too. Flat timing reads the partitions' netlists, with
# the SRAM views and none of the partitions'.
SIC_AS_NETLISTS = $(SIC_SYNTH)$(SIC_FLAT)
SIC_MACRO_LIBS = $(if $(SIC_AS_NETLISTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_64x256.lib fakeram_256x128.lib fakeregfile_64x64.lib))

SIC_BLOCKS          ?= $(SIC_ROOT)/build/flow
SIC_BLOCK_NAMES      = sic_bank sic_weight
SIC_BLOCK_LEFS       = $(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block).lef)
SIC_SLOW_BLOCK_LIBS  = $(if $(SIC_AS_NETLISTS),,$(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block)_slow.lib))
SIC_FAST_BLOCK_LIBS  = $(if $(SIC_AS_NETLISTS),,$(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block)_fast.lib))
SIC_TYPICAL_BLOCK_LIBS = $(if $(SIC_AS_NETLISTS),,$(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/abstract/$(block)_typical.lib))
export ADDITIONAL_GDS  = $(foreach block,$(SIC_BLOCK_NAMES),$(SIC_BLOCKS)/$(block)/final.gds)

# ------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------

# One row of partitions: four banks of 178.2 x 146.34 um and the centre
# column, as wide as the 183.384 x 115.02 um weight engine so that every
# channel between partitions is 10.8 um. The row stands 5.4 um inside the
# core on the west, east and south, where the outer banks' far ports and the
# weight engine's stream ports are reached (with 1.08 um those strips had no
# routing capacity, top-t4), and a channel of 10.26 um runs along its north
# side:
#   width  0.54 + 5.4 + 4 x 178.2 + 183.384 + 4 x 10.8 + 5.4 + 0.54 = 951.264
#   height 0.54 + 5.4 + 146.34 + 10.26 + 0.54                    = 163.08
# The top logic takes the 40.5 um of the centre column above the weight
# engine, under the regressor pins.
export DIE_AREA  = 0 0 951.264 163.08
export CORE_AREA = 0.54 0.54 950.724 162.54

# The stock macro placer still runs over the fixed partitions and rejects
# one whose halo leaves the core.
export MACRO_PLACE_HALO = 1 1

# The top's grid keeps its M5 and M6 straps off the partitions' outlines
# by obstructions, which the step after the grid removes for the router.
export PDN_TCL          = $(SIC_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL     = $(SIC_SCRIPTS)/pdn_release.tcl

export SIC_CHANNEL       = 10.8
export SIC_ROW_MARGIN    = 5.4
export SIC_NORTH_CHANNEL = 10.26

export PLACE_DENSITY     = 0.55

# The tree builder balances the top's registers alone, gated branches by
# levels; the partitions' clock pins are fed afterwards by the trunk script.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -balance_levels
export PRE_CTS_TCL          = $(SIC_SCRIPTS)/cts_prepare_top.tcl
export SIC_TRUNK_FEED_CELL  = BUFx12f_ASAP7_75t_L
export SIC_TRUNK_DELAY_CELL = BUFx4_ASAP7_75t_L
export SIC_TRUNK_WIRE       = 150
export SIC_TRUNK_WINDOW     = 15
export SIC_TRUNK_STEPS      = 24

# After routing, partitions whose registers stand early again get delay
# buffers at their clock pins, ahead of the ECO's repair.
export SIC_ECO_PRE_TCL      = $(SIC_SCRIPTS)/eco_align_top.tcl

# The top's repair after the tree, without SRAM taps, after gated
# branches are brought within 30 ps of the mean register arrival
export POST_CTS_TCL            = $(SIC_SCRIPTS)/cts_repair_top.tcl
export SIC_BRANCH_CELL         = BUFx4_ASAP7_75t_L
export SIC_BRANCH_WINDOW       = 30
export SIC_BRANCH_BUFFERS      = 12
export SIC_HOLD_BUFFER_PERCENT = 100
# Hold repair at the tree stage and in the ECO may use the kit's delay cells
export SIC_HOLD_CELLS          = HB*xp67_ASAP7_75t_*

# An input path into the regressor skid that the repairs had met with
# 15 ps in hand missed hold by 6.3 ps at SS once extracted (top-f2), so
# the top's repairs keep 25 ps.
export HOLD_SLACK_MARGIN = 25

# Sign-off's limit on the registers' clock pins (ps, typical corner), and
# the share of it that the tree's leaves keep in hand at the slow corner
export SIC_CLOCK_SLEW        = 60
export SIC_CLOCK_SLEW_MARGIN = 20

export MAX_ROUTING_LAYER = M7

# The issue stage's broadcast nets came out of routing up to a third slower
# than the placement estimate (u_issue, 56 pins over 320 ps in a test
# layout), so repair before routing keeps 30% of the slew limit in hand.
export SLEW_MARGIN = 30

# The top's own chains end at flops in the centre column, far from their
# scan outputs on the west edge, which get a buffer of their own before
# the repair after placement.
export SIC_SCAN_CHAINS   = clk 0 pclk 1
# Neighbouring loads of a constant share one tie cell
export SIC_TIE_REACH     = 10
export SIC_TIE_LOADS     = 8
export PRE_RESIZE_TCL    = $(SIC_SCRIPTS)/scan_out_buffers.tcl
export SIC_SCAN_OUT_CELL = BUFx4_ASAP7_75t_R
