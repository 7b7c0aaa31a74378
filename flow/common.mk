# ============================================================
# common.mk
# Flow settings shared by every level
# ============================================================

SIC_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIC_RTL     ?= $(SIC_ROOT)/rtl
SIC_SCRIPTS  = $(SIC_ROOT)/flow/scripts

export PLATFORM = asap7

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

# Each level reads the files of its own modules (by file name prefix), and
# the clock gate wrapper is replaced by its kit cell for synthesis.
SIC_RTL_FILES = $(SIC_RTL)/sic_pkg.sv \
                $(filter-out $(SIC_RTL)/sic_pkg.sv $(SIC_RTL)/sic_clock_gate.sv, \
                  $(sort $(foreach prefix,$(SIC_RTL_PREFIXES),$(wildcard $(SIC_RTL)/$(prefix)*.sv)))) \
                $(SIC_ROOT)/flow/synth/sic_clock_gate.sv

export VERILOG_FILES = $(SIC_RTL_FILES)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_CANONICALIZE_TCL = $(SIC_ROOT)/flow/synth/booth.tcl
export SYNTH_SCRIPT           = $(SIC_ROOT)/flow/synth/synth.tcl

# ------------------------------------------------------------
# Corners
# ------------------------------------------------------------

# SRAM views are typical only and serve both corners, derated in the SDC.
# Partition views come one for each corner.
export ADDITIONAL_LEFS = $(SIC_MACRO_LEFS) $(SIC_BLOCK_LEFS)
export ADDITIONAL_LIBS = $(SIC_MACRO_LIBS) $(SIC_SLOW_BLOCK_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SIC_MACRO_LIBS) $(SIC_SLOW_BLOCK_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SIC_MACRO_LIBS) $(SIC_FAST_BLOCK_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SIC_MACRO_LIBS) $(SIC_TYPICAL_BLOCK_LIBS)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

export FOOTPRINT_TCL       = $(SIC_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SIC_SCRIPTS)/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(SIC_SCRIPTS)/scan_swap.tcl
export POST_TAPCELL_TCL    = $(SIC_SCRIPTS)/tap_clear.tcl
export PDN_TCL             = $(SIC_SCRIPTS)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SIC_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(SIC_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(SIC_SCRIPTS)/post_place.tcl
export LAYER_PARASITICS_FILE  = $(SIC_SCRIPTS)/set_rc.tcl
export SETUP_SLACK_MARGIN     = 20
# Slew read at sign-off came out up to 35 ps above the estimate of the
# repair before routing (route-r4), so the repairs keep 20% in hand.
export SLEW_MARGIN            = 20
export SIC_SLVT_CAP           = 24
export HOLD_SLACK_MARGIN      = 15
# Scan links between flops of one leaf, repaired on their own after the tree
export SIC_SCAN_HOLD_MARGIN   = 5

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

export PRE_CTS_TCL            = $(SIC_SCRIPTS)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SIC_SCRIPTS)/cts_repair.tcl
export SIC_SRAM_EARLY         = 50
export SIC_SRAM_REACH         = 60
export SIC_SRAM_GATE          = ICGx8DC_ASAP7_75t_L
export SIC_GATE_SKEW_CELL     = BUFx4_ASAP7_75t_L
export SIC_GATE_SKEW_BUFFERS  = 4
export SIC_BRANCH_CELL        = BUFx4_ASAP7_75t_L
export SIC_BRANCH_WINDOW      = 10
export SIC_BRANCH_BUFFERS     = 6
# Port registers more than SIC_PORT_SKEW_LATE ps after their mean get their
# leaf driven one level up (port_skew.tcl); sign-off allows 50 ps.
export SIC_PORT_SKEW_LATE    ?= 40
export SIC_PORT_SKEW_EARLY    = 40
export SIC_PORT_SKEW_LEVELS   = 2

# ------------------------------------------------------------
# Routing and reports
# ------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
# Hold after global routing is repaired by the hook, scan links last
export PRE_GLOBAL_ROUTE_TCL  = $(SIC_SCRIPTS)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(SIC_SCRIPTS)/grt_repair.tcl
export SKIP_REPORT_METRICS   = 1

# The ECO on the routed database acts below this setup slack (ps) or on any
# hold, slew or capacitance miss, and repairs setup to the margin (ps).
# Hold is repaired only where it fails, since each hold buffer costs setup.
# SIC_ECO=0 on make's command line skips the ECO, and the final stage then
# streams the routed database as it is.
export SIC_ECO             ?= 1
export SIC_ECO_SETUP        = 0
export SIC_ECO_SETUP_MARGIN = 10
export SIC_ECO_HOLD_MARGIN  = 0
export SIC_ECO_SLEW_MARGIN  = 30
# Nets that the ECO routes again: "changed" (those of new, resized and moved
# cells and their neighbours) or "all" (every net, on its kept guides)
export SIC_ECO_REROUTE     ?= changed
# ECO rounds: 1, or 2 for a second round on the first round's extracted
# layout, which routes only the nets that it changes
export SIC_ECO_ROUNDS      ?= 1
# A last step that swaps the logic cells of paths under the margin (ps) to
# their SLVT twins, which keeps every wire: 1 or 0
export SIC_ECO_SWAP        ?= 0
export SIC_ECO_SWAP_MARGIN ?= 10
# Register clock pins: sign-off's bar at the typical corner (ps), and the
# margin (percent) below it at which the ECO splits a leaf on the extracted
# slow corner
export SIC_CLOCK_SLEW            ?= 60
export SIC_ECO_CLOCK_SLEW_MARGIN  = 10
export GDS_ALLOW_EMPTY       = fake.*

# ------------------------------------------------------------
# Project settings read by the hooks
# ------------------------------------------------------------

export SIC_SCRIPTS
export SIC_M6_PITCH  = 5.4
export SIC_M6_OFFSET = 2.7
export SIC_M6_WIDTH  = 0.288
