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

# The full adder mapping places 4,955 um2 of cells (place-r21, taps
# included) beside 5,852 um2 of SRAM: 52% asks for about 20,800 um2 of
# core. The 84 um SRAMs stand on the south edge under a 31 um strip for the
# bus input registers, so the height stays and the width follows (3,376
# sites, 52.0% on this die; release 1.0 had 187.11 um).
export DIE_AREA  = 0 0 183.384 115.02
export CORE_AREA = 0.54 0.54 182.844 114.48

export PLACE_DENSITY     = 0.60
export MAX_ROUTING_LAYER = M6

export SIC_SCAN_CHAINS = clk 0
export SIC_UTILISATION = 52 3

# The output queue's registers stand at the south edge beyond two SRAMs
# from the level-4 buffer that serves them: route-r9 read them 57 to 60 ps
# after the port registers' mean at SS where the tree stage's estimate read
# 15 ps. Their leaves go one level up from 10 ps late (port_skew.tcl).
# The port registers' leaves are balanced on the whole tree after the
# common repair (cts_repair_weight.tcl, port_balance.tcl), in place of
# port_skew.tcl's leaf moves: in cts-r17 those raised 31 levels, eight of
# them onto one level-2 net, which slowed the branches below it by up to
# 100 ps, and setup at the tree stage fell from +20.0 ps (the tree without
# the moves) to -5.3 ps, and to -28.4 ps with the balance on top (cts-r18).
# A change stays when the worst port register comes 0.5 ps or more nearer
# the mean and setup stays at or above the lower of its value and -10 ps,
# until it is within 25 ps, for the 16 furthest leaves, up to 40 changes;
# far loads are those over 40 um from their driver.
# The register clock is split at the middle of the two central SRAMs into a
# west and an east tree, and a clock gate with registers in both channels
# below them gets a twin for the far side (cts_split_weight.tcl): cts-r21,
# built as one tree, drove west leaves from level-4 buffers legalised to
# the pair's east edge, and read -187.3 ps at global route against +19.7 ps
# at the tree stage.
export PRE_CTS_TCL            = $(SIC_SCRIPTS)/cts_split_weight.tcl
export SIC_CLOCK_SPLIT_MACROS = g_weight_sram*1*.u_sram/u_macro g_weight_sram*2*.u_sram/u_macro
export SIC_CLOCK_SPLIT_PORT   = clk
export SIC_CLOCK_SPLIT_CELL   = BUFx24_ASAP7_75t_L

export SIC_PORT_SKEW_LATE       = 10
export SIC_PORT_SKEW_LEVELS     = 0
export POST_CTS_TCL             = $(SIC_SCRIPTS)/cts_repair_weight.tcl
export SIC_PORT_BALANCE_TARGET  = 25
export SIC_PORT_BALANCE_GAIN    = 0.5
export SIC_PORT_BALANCE_SETUP   = 10
export SIC_PORT_BALANCE_REACH   = 40
export SIC_PORT_BALANCE_TRIES   = 16
export SIC_PORT_BALANCE_STEPS   = 40

# Route-r11's ECO left one port path to a clock gate's enable 10.7 ps short
# at sign-off (wiss_valid to u_regressor_gate). As in the bank, the last
# step swaps the logic cells of paths under 10 ps to their SLVT twins.
export SIC_ECO_SWAP = 1
# The ECO feeds the port leaves that routing left more than 40 ps after
# the port registers' mean past the longest wire on their path, when that
# wire takes 25 ps or more, from a copy of its driver among the loads that
# stand over 40 um from it (eco_port_skew.tcl, a session of its own after
# eco_clock.tcl): route-r12's extracted wire to the output queue's level-4
# buffer took 70 ps where the tree stage estimated 28 ps.
export SIC_ECO_PORT_LATE  = 40
export SIC_ECO_PORT_WIRE  = 25
export SIC_ECO_PORT_REACH = 40
# The first round's copies move the clock of hundreds of registers (the
# output queue's and the split leaves'), and it read hold at -17.1 ps
# before its routing on its own estimates, so a second round reads the
# first round's layout with its extraction and mends what moved, as the
# bank's does.
export SIC_ECO_ROUNDS = 2
# Nets of the full adder, which has one drive strength, that the extracted
# layout reads over the slew limit get a buffer beside their driver ahead
# of the ECO's repair (eco_slew_weight.tcl): eco-w4's sign-off found two
# adder sums in u_update that cross the central SRAMs at 616 and 469 ps.
export SIC_ECO_PRE_TCL      = $(SIC_SCRIPTS)/eco_slew_weight.tcl
export SIC_ECO_SLEW_BUFFER  = BUFx4_ASAP7_75t_L
export SIC_ECO_SLEW_DRIVERS = FAx1_*
