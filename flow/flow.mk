# ============================================================
# flow.mk
# Physical flow of every level on OpenROAD-flow-scripts
# ============================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(BUILD)/flow
# Threads of each flow step. A step repeats its result at a fixed thread
# count; that it repeats at another count has not been tried. The layouts
# of release 1.0 were made at seven, so seven is pinned here; with make -j3
# two partitions run side by side on 14 of the build machine's 15 cores.
FLOW_CORES  ?= 7
FLOW_RTL    ?= rtl
FLOW_LEVELS  = sic_bank sic_weight sic_top
FLOW_BLOCKS  = sic_bank sic_weight

# The platform assigns DONT_USE_CELLS with '=', so it must come from the
# command line. DFFHQx4 is the only flop with Q and has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT and RVT only. Repair then takes SLVT where a path
# needs it, and the cap after each repair holds the share under its limit.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

FLOW_ROOT    := $(abspath .)
FLOW_SCRIPTS  = $(FLOW_ROOT)/flow/scripts

flow_dir     = $(abspath $(FLOW_BUILD)/$(1))
flow_results = $(call flow_dir,$(1))/results/asap7/$(1)/base

# ORFS steps of one level run one after another (-j 1), because its own
# rules do not order every step under a parallel make.
# ORFS runs each step in the project's root, so SDC paths resolve alike in
# the flow and at sign-off.
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         FLOW_HOME=$(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(call flow_dir,$(1)) \
         NUM_CORES=$(FLOW_CORES) \
         SIC_RTL=$(abspath $(FLOW_RTL)) \
         SIC_BLOCKS=$(abspath $(FLOW_BUILD)) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)' \
         $(2)
# Detailed routing of a partition of release 1.1 peaked at 23.1 GB (bank)
# and 16.9 GB (weight engine), 38.6 GB in use with both side by side on
# the build machine's 47 GB, so the partitions route side by side. The top
# routes only after both partitions' final layouts. On a smaller machine,
# FLOW_ROUTE_LOCK='flock FILE' on make's command line makes the detailed
# routes and ECOs of different levels wait for each other under one lock.
FLOW_ROUTE_LOCK ?=

orfs_synth = $(call orfs,$(1),DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' SIC_SYNTH=1 $(2))

# ------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------

# A key holds the stage's settings as the flow sees them and the checksums
# of its input files. It is rewritten only when either changes, so a stage
# reruns when the content of its inputs changes, never for a new date alone.
define flow_key
@mkdir -p $(dir $(2))
@{ $(call $(or $(6),orfs),$(1),$(addprefix print-,$(4))) | tee $(2).vars; md5sum $(3) $(5) | cut -d' ' -f1; } > $(2).new
@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); echo "flow: inputs of $(notdir $(2)) changed"; fi
endef

FLOW_SDC       = $(wildcard constraints/$(1)_*.sdc) constraints/sic_common.sdc
FLOW_BLOCK_VIEWS = $(foreach block,$(FLOW_BLOCKS),$(call flow_dir,$(block))/abstract/$(block).lef \
                     $(foreach corner,slow fast typical,$(call flow_dir,$(block))/abstract/$(block)_$(corner).lib))
flow_views = $(if $(filter sic_top,$(1)),$(FLOW_BLOCK_VIEWS))
FLOW_MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)
flow_image_lefs = $(FLOW_MACRO_LEFS) $(if $(filter sic_top,$(1)),$(filter %.lef,$(FLOW_BLOCK_VIEWS)))

# Settings and scripts that each stage reads
FLOW_SYNTH_VARS     = VERILOG_FILES SYNTH_BLACKBOXES SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS \
                      ADDER_MAP_FILE CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ABC_AREA \
                      DONT_USE_CELLS LIB_FILES ADDITIONAL_LEFS SYNTH_CANONICALIZE_TCL SYNTH_SCRIPT
FLOW_SYNTH_FILES    = $(addprefix flow/synth/,booth.tcl synth.tcl sic_fa_map.v sic_fa_polarity.py)
FLOW_FLOORPLAN_VARS = DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_SITE \
                      SIC_M6_PITCH SIC_M6_OFFSET SIC_M6_WIDTH CORNERS SLOW_LIB_FILES \
                      FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER SIC_SDC SIC_FLOW \
                      SIC_CHANNEL SIC_ROW_MARGIN SIC_NORTH_CHANNEL POST_TAPCELL_TCL
FLOW_PLACE_VARS     = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SIC_SCAN_CHAINS \
                      SETUP_SLACK_MARGIN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT SIC_SLVT_CAP SLEW_MARGIN
FLOW_CTS_VARS       = HOLD_SLACK_MARGIN CTS_ARGS CTS_BUF_DISTANCE CTS_CLUSTER_SIZE \
                      SKIP_CTS_REPAIR_TIMING SIC_SRAM_EARLY SIC_SRAM_REACH SIC_SRAM_GATE \
                      SIC_GATE_SKEW_CELL SIC_GATE_SKEW_BUFFERS SIC_BRANCH_CELL SIC_BRANCH_WINDOW \
                      SIC_BRANCH_BUFFERS SIC_SCAN_CHAINS SIC_SCAN_HOLD_MARGIN \
                      SIC_PORT_SKEW_LATE SIC_PORT_SKEW_EARLY SIC_PORT_SKEW_LEVELS
FLOW_ROUTE_VARS     = MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT DETAILED_ROUTE_ARGS POST_GLOBAL_ROUTE_TCL \
                      PRE_GLOBAL_ROUTE_TCL HOLD_SLACK_MARGIN SIC_SCAN_HOLD_MARGIN SIC_HOLD_CELLS
FLOW_ROUTE_TCL      = $(addprefix flow/scripts/,slvt_cap.tcl grt_prepare.tcl grt_repair.tcl)
FLOW_FINISH_VARS    = GDS_ALLOW_EMPTY
FLOW_ECO_VARS       = SIC_HOLD_CELLS SIC_ECO SIC_ECO_REROUTE SIC_ECO_SETUP SIC_CLOCK_SLEW SIC_ECO_CLOCK_SLEW_MARGIN SIC_ECO_SETUP_MARGIN SIC_ECO_HOLD_MARGIN SIC_ECO_SLEW_MARGIN SIC_ECO_PRE_TCL
FLOW_ECO_TCL        = $(addprefix flow/scripts/,eco.tcl eco_clock.tcl slvt_cap.tcl eco_align_top.tcl clock_util.tcl)
FLOW_ECO_TCL_sic_weight  = flow/scripts/eco_port_skew.tcl flow/scripts/eco_slew_weight.tcl
FLOW_ECO_VARS_sic_weight = SIC_ECO_PORT_LATE SIC_ECO_PORT_WIRE SIC_ECO_PORT_REACH SIC_ECO_SLEW_BUFFER SIC_ECO_SLEW_DRIVERS

FLOW_FLOORPLAN_TCL = $(addprefix flow/scripts/,floorplan_util.tcl pins.tcl macro_place.tcl \
                       top_partitions.tcl scan_swap.tcl tap_clear.tcl set_rc.tcl)
flow_pdn_tcl = $(addprefix flow/scripts/,$(if $(filter sic_top,$(1)),pdn_top.tcl pdn_release.tcl,pdn.tcl))
FLOW_FLOORPLAN_VARS_sic_top = POST_PDN_TCL
FLOW_PLACE_TCL     = $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl slvt_cap.tcl post_place.tcl)
FLOW_PLACE_TCL_sic_top  = flow/scripts/scan_out_buffers.tcl flow/scripts/tie_cells.tcl
FLOW_PLACE_VARS_sic_top = PRE_RESIZE_TCL SIC_SCAN_OUT_CELL SIC_TIE_REACH SIC_TIE_LOADS
FLOW_CTS_TCL       = $(addprefix flow/scripts/,cts_prepare.tcl sram_taps.tcl gate_skew.tcl cts_repair.tcl slvt_cap.tcl \
                       branch_balance.tcl clock_util.tcl scan_restitch.tcl floorplan_util.tcl port_skew.tcl)
FLOW_CTS_TCL_sic_top = $(addprefix flow/scripts/,cts_prepare_top.tcl trunk_top.tcl clock_util.tcl \
                         cts_repair_top.tcl branch_balance.tcl)
FLOW_CTS_TCL_sic_weight  = $(addprefix flow/scripts/,cts_split_weight.tcl cts_repair_weight.tcl port_balance.tcl)
FLOW_CTS_VARS_sic_weight = PRE_CTS_TCL SIC_CLOCK_SPLIT_MACROS SIC_CLOCK_SPLIT_PORT SIC_CLOCK_SPLIT_CELL \
                           POST_CTS_TCL SIC_PORT_BALANCE_TARGET SIC_PORT_BALANCE_GAIN SIC_PORT_BALANCE_REACH SIC_PORT_BALANCE_SETUP \
                           SIC_PORT_BALANCE_TRIES SIC_PORT_BALANCE_STEPS
FLOW_CTS_VARS_sic_top = PRE_CTS_TCL POST_CTS_TCL \
                        SIC_HOLD_BUFFER_PERCENT SIC_TRUNK_FEED_CELL SIC_TRUNK_DELAY_CELL SIC_TRUNK_WIRE \
                        SIC_TRUNK_WINDOW SIC_TRUNK_STEPS SIC_CLOCK_SLEW SIC_CLOCK_SLEW_MARGIN SIC_HOLD_CELLS

# Synthesis writes the local parameters of a black-box partition onto its
# instances, which the netlist reader cannot parse. The partitions take no
# parameter, so the lists are dropped.
FLOW_DROP_BLACKBOX_PARAMETERS = s/^(\s*)(sic_bank|sic_weight) \#\(\n.*?\n\s*\) (u_\w+) \(/$$1$$2 $$3 (/mgs

.PHONY: FORCE
FORCE:

# The ECO of one round: $(1) level, $(2) database, $(3) parasitics, $(4)
# file of pins named without access, $(5) log name, $(6) further settings.
flow_eco = $(FLOW_ROUTE_LOCK) $(call orfs,$(1),SIC_DB=$(2) SIC_SPEF=$(3) \
             SIC_OUT=$(call flow_results,$(1))/5_route.odb SIC_ECO_NO_ACCESS=$(4) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl \
             SIC_ECO_CLOCK=$(call flow_dir,$(1))/eco_clock.txt RUN_LOG_NAME_STEM=$(5) $(6) run)
# The register clock pins over the clock slew bar, read on the extracted
# slow corner of $(2) and $(3), for the ECO's leaf copies
flow_eco_clock = $(call orfs,$(1),SIC_DB=$(2) SIC_SPEF=$(3) \
                   SIC_OUT=$(call flow_dir,$(1))/eco_clock.txt RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_clock.tcl \
                   RUN_LOG_NAME_STEM=$(4) run)
# The weight engine's late port leaves, read on the same database, add
# copies of their longest tree wire's driver to that list
flow_eco_port = $(if $(filter %eco_port_skew.tcl,$(FLOW_ECO_TCL_$(1))),&& $(call orfs,$(1),SIC_DB=$(2) SIC_SPEF=$(3) \
                  SIC_OUT=$(call flow_dir,$(1))/eco_clock.txt RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_port_skew.tcl \
                  RUN_LOG_NAME_STEM=$(4) run))
flow_eco_log = $(call flow_dir,$(1))/logs/asap7/$(1)/base/$(2).log
FLOW_ECO_ATTEMPTS = 4

# The attempts of one round, with the arguments of flow_eco but the fourth.
# An attempt that stops on pins without access points (DRT-1231) names
# them for the next, which routes their cells' nets again as well, up to
# FLOW_ECO_ATTEMPTS attempts or until an attempt names no new pin. The
# shell status is that of the last attempt.
define flow_eco_round
( rm -f $(call flow_dir,$(1))/eco_no_access.txt; touch $(call flow_dir,$(1))/eco_no_access.txt; \
ok=0; attempt=1; stem=$(4); access=; \
while :; do \
  rm -f $(call flow_eco_log,$(1),$$$$stem); \
  if $(call flow_eco,$(1),$(2),$(3),$$$$access,$$$$stem,$(5)); then ok=1; break; fi; \
  before=$$$$(wc -l < $(call flow_dir,$(1))/eco_no_access.txt); \
  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(call flow_eco_log,$(1),$$$$stem) \
    >> $(call flow_dir,$(1))/eco_no_access.txt; \
  sort -u -o $(call flow_dir,$(1))/eco_no_access.txt $(call flow_dir,$(1))/eco_no_access.txt; \
  after=$$$$(wc -l < $(call flow_dir,$(1))/eco_no_access.txt); \
  attempt=$$$$((attempt + 1)); \
  if [ $$$$after -le $$$$before ] || [ $$$$attempt -gt $(FLOW_ECO_ATTEMPTS) ]; then break; fi; \
  echo "flow: ECO attempt $$$$attempt of $(1) ($(4)) routes the cells of $$$$after pins named without access again"; \
  stem=$(4)_retry$$$$attempt; access=$(call flow_dir,$(1))/eco_no_access.txt; \
done; test $$$$ok = 1 )
endef

# ------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------

define flow_level

$(call flow_dir,$(1))/synth.key: FORCE
	$$(call flow_key,$(1),$$@,flow/synth/sic_clock_gate.sv $(FLOW_SYNTH_FILES),$(FLOW_SYNTH_VARS),$$$$(sed -n 's/^VERILOG_FILES: //p' $$@.vars),orfs_synth)

$(call flow_dir,$(1))/synth.v: $(call flow_dir,$(1))/synth.key
	$(call orfs_synth,$(1),do-yosys-canonicalize do-yosys)
	perl -0pi -e '$$(FLOW_DROP_BLACKBOX_PARAMETERS)' $(call flow_results,$(1))/1_2_yosys.v
	cp $(call flow_results,$(1))/1_2_yosys.v $$@
	cp $(call flow_dir,$(1))/reports/asap7/$(1)/base/synth_stat.txt $(call flow_dir,$(1))/synth_stat.txt

# The netlist meets the views of macros and partitions first here, since
# synthesis takes the partitions as black boxes.
$(call flow_dir,$(1))/floorplan.key: FORCE $(call flow_dir,$(1))/synth.v $(call flow_views,$(1))
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/synth.v $(call flow_views,$(1)) $(call FLOW_SDC,$(1)) $(FLOW_FLOORPLAN_TCL) $(call flow_pdn_tcl,$(1)),$(FLOW_FLOORPLAN_VARS) PDN_TCL $(FLOW_FLOORPLAN_VARS_$(1)))

# The stock flow copies the SDC at synthesis; the floorplan takes the
# committed one, so that a change of constraints alone reaches placement.
$(call flow_dir,$(1))/floorplan.odb: $(call flow_dir,$(1))/floorplan.key
	cp constraints/$(1)_func.sdc $(call flow_results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1),do-1_synth do-floorplan)
	cp $(call flow_results,$(1))/2_floorplan.odb $$@

$(call flow_dir,$(1))/place.key: FORCE $(call flow_dir,$(1))/floorplan.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/floorplan.key $(FLOW_PLACE_TCL) $(FLOW_PLACE_TCL_$(1)),$(FLOW_PLACE_VARS) $(FLOW_PLACE_VARS_$(1)))

$(call flow_dir,$(1))/placed.odb: $(call flow_dir,$(1))/place.key
	$(call orfs,$(1),do-place)
	cp $(call flow_results,$(1))/3_place.odb $$@

$(call flow_dir,$(1))/place_check.rpt: $(call flow_dir,$(1))/placed.odb flow/scripts/check_place.tcl flow/scripts/check_floorplan.tcl
	rm -f $$@.new
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=shift RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift run)
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=func RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_place_func run)
	mv $$@.new $$@

$(call flow_dir,$(1))/cts.key: FORCE $(call flow_dir,$(1))/placed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/place.key $(FLOW_CTS_TCL) $(FLOW_CTS_TCL_$(1)),$(FLOW_CTS_VARS) $(FLOW_CTS_VARS_$(1)))

$(call flow_dir,$(1))/cts.odb: $(call flow_dir,$(1))/cts.key
	$(call orfs,$(1),do-cts)
	cp $(call flow_results,$(1))/4_cts.odb $$@

$(call flow_dir,$(1))/route.key: FORCE $(call flow_dir,$(1))/cts.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/cts.key $(FLOW_ROUTE_TCL),$(FLOW_ROUTE_VARS))

$(call flow_dir,$(1))/routed.odb: $(call flow_dir,$(1))/route.key
	$(call orfs,$(1),do-5_1_grt)
	$(FLOW_ROUTE_LOCK) $(call orfs,$(1),do-5_2_route)
	$(call orfs,$(1),do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(call flow_results,$(1))/5_route.odb $$@

$(call flow_dir,$(1))/prefinal.key: FORCE $(call flow_dir,$(1))/routed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/route.key,$(FLOW_FINISH_VARS))

# The first final stage fills and extracts the routed database, which the
# ECO then reads with its own parasitics.
$(call flow_dir,$(1))/prefinal.odb: $(call flow_dir,$(1))/prefinal.key
	$(call orfs,$(1),do-finish)
	cp $(call flow_results,$(1))/6_final.spef $(call flow_dir,$(1))/prefinal.spef
	cp $(call flow_results,$(1))/6_final.odb $$@

$(call flow_dir,$(1))/prefinal.spef: $(call flow_dir,$(1))/prefinal.odb ;

$(call flow_dir,$(1))/eco.key: FORCE $(call flow_dir,$(1))/prefinal.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/prefinal.key $(FLOW_ECO_TCL) $(FLOW_ECO_TCL_$(1)),$(FLOW_ECO_VARS) $(FLOW_ECO_VARS_$(1)))

# The ECO mends the last setup and slew misses on the routed database and
# writes it back as the flow's routed result (eco_routed.odb).
# When the ECO cannot finish clean (markers left, a net without wires, a
# router error), the final stage takes the routed database as it was, and
# says so; sign-off then judges the unmended layout.
$(call flow_dir,$(1))/eco_routed.odb: $(call flow_dir,$(1))/eco.key
	if [ "$(SIC_ECO)" = 0 ]; then \
	  echo "flow: SIC_ECO=0, so the final stage of $(1) takes the routed database without the ECO"; \
	  cp $(call flow_dir,$(1))/routed.odb $(call flow_results,$(1))/5_route.odb; \
	else \
	rm -f $(call flow_dir,$(1))/eco_clock.txt; \
	{ $(call flow_eco_clock,$(1),$(call flow_dir,$(1))/prefinal.odb,$(call flow_dir,$(1))/prefinal.spef,5_4_eco_clock) \
	  $(call flow_eco_port,$(1),$(call flow_dir,$(1))/prefinal.odb,$(call flow_dir,$(1))/prefinal.spef,5_4_eco_port) && \
	  $(call flow_eco_round,$(1),$(call flow_dir,$(1))/prefinal.odb,$(call flow_dir,$(1))/prefinal.spef,5_4_eco); } || \
	  { echo "flow: the ECO of $(1) did not finish clean; the final stage takes the routed database"; \
	    cp $(call flow_dir,$(1))/routed.odb $(call flow_results,$(1))/5_route.odb; }; \
	fi
	cp $(call flow_results,$(1))/5_route.odb $$@

$(call flow_dir,$(1))/eco2.key: FORCE $(call flow_dir,$(1))/eco_routed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/eco.key,SIC_ECO_ROUNDS)

# With SIC_ECO_ROUNDS = 2, a second round reads the first round's layout
# with its own extracted parasitics and mends what the new wires moved;
# it routes only the nets that it changes. When it cannot finish clean,
# the first round's layout stands.
$(call flow_dir,$(1))/eco2_routed.odb: $(call flow_dir,$(1))/eco2.key
	cp $(call flow_dir,$(1))/eco_routed.odb $(call flow_results,$(1))/5_route.odb
	if [ "$(SIC_ECO)" != 0 ] && [ "$$$$(sed -n 's/^SIC_ECO_ROUNDS: //p' $(call flow_dir,$(1))/eco2.key.vars)" = 2 ]; then \
	  $(call orfs,$(1),do-finish) && \
	  cp $(call flow_results,$(1))/6_final.odb $(call flow_dir,$(1))/eco_first.odb && \
	  cp $(call flow_results,$(1))/6_final.spef $(call flow_dir,$(1))/eco_first.spef && \
	  rm -f $(call flow_dir,$(1))/eco_clock.txt && \
	  { $(call flow_eco_clock,$(1),$(call flow_dir,$(1))/eco_first.odb,$(call flow_dir,$(1))/eco_first.spef,5_5_eco2_clock) && \
	    $(call flow_eco_round,$(1),$(call flow_dir,$(1))/eco_first.odb,$(call flow_dir,$(1))/eco_first.spef,5_5_eco2,SIC_ECO_REROUTE=changed); } || \
	  { echo "flow: the second ECO round of $(1) did not finish clean; the first round's layout stands"; \
	    cp $(call flow_dir,$(1))/eco_routed.odb $(call flow_results,$(1))/5_route.odb; }; \
	fi
	cp $(call flow_results,$(1))/5_route.odb $$@

$(call flow_dir,$(1))/eco3.key: FORCE $(call flow_dir,$(1))/eco2_routed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/eco2.key flow/scripts/eco_swap.tcl,SIC_ECO_SWAP SIC_ECO_SWAP_MARGIN)

# With SIC_ECO_SWAP = 1, the logic cells of the paths still under
# SIC_ECO_SWAP_MARGIN (ps) of setup, read as sign-off reads them on the
# extracted layout, take their SLVT twins (eco_swap.tcl), which keep every
# wire. When the step fails, the layout before it stands. The final stage
# then runs again and writes the database, the GDS, the netlist without
# physical-only cells and the extracted parasitics.
$(call flow_dir,$(1))/final.odb: $(call flow_dir,$(1))/eco3.key
	cp $(call flow_dir,$(1))/eco2_routed.odb $(call flow_results,$(1))/5_route.odb
	if [ "$(SIC_ECO)" != 0 ] && [ "$$$$(sed -n 's/^SIC_ECO_SWAP: //p' $(call flow_dir,$(1))/eco3.key.vars)" = 1 ]; then \
	  { $(call orfs,$(1),do-finish) && \
	    cp $(call flow_results,$(1))/6_final.odb $(call flow_dir,$(1))/eco_swap_in.odb && \
	    cp $(call flow_results,$(1))/6_final.spef $(call flow_dir,$(1))/eco_swap_in.spef && \
	    $(call orfs,$(1),SIC_DB=$(call flow_dir,$(1))/eco_swap_in.odb SIC_SPEF=$(call flow_dir,$(1))/eco_swap_in.spef \
	      SIC_OUT=$(call flow_results,$(1))/5_route.odb CORNERS=slow RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_swap.tcl \
	      RUN_LOG_NAME_STEM=5_6_eco_swap run); } || \
	  { echo "flow: the threshold swap of $(1) did not finish; the layout before it stands"; \
	    cp $(call flow_dir,$(1))/eco2_routed.odb $(call flow_results,$(1))/5_route.odb; }; \
	fi
	$(call orfs,$(1),do-finish do-gds)
	cp $(call flow_results,$(1))/6_final.gds $(call flow_dir,$(1))/final.gds
	cp $(call flow_results,$(1))/6_final.v $(call flow_dir,$(1))/final.v
	cp $(call flow_results,$(1))/6_final.spef $(call flow_dir,$(1))/final.spef
	cp $(call flow_results,$(1))/6_final.odb $$@

$(call flow_dir,$(1))/final.v $(call flow_dir,$(1))/final.spef $(if $(filter sic_top,$(1)),,$(call flow_dir,$(1))/final.gds): $(call flow_dir,$(1))/final.odb ;

$(call flow_dir,$(1))/floorplan_check.rpt: $(call flow_dir,$(1))/place_check.rpt flow/scripts/check_floorplan.tcl
	$(call orfs,$(1),SIC_DB=$(call flow_dir,$(1))/placed.odb RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run) > $$@.new
	mv $$@.new $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) check-$(1) cts-$(1) route-$(1) finish-$(1) image-$(1)
check-$(1): $(call flow_dir,$(1))/floorplan_check.rpt
synth-$(1): $(call flow_dir,$(1))/synth.v
floorplan-$(1): $(call flow_dir,$(1))/floorplan.odb
place-$(1): $(call flow_dir,$(1))/place_check.rpt
cts-$(1): $(call flow_dir,$(1))/cts.odb
route-$(1): $(call flow_dir,$(1))/routed.odb
finish-$(1): $(call flow_dir,$(1))/final.odb

# The picture is drawn by KLayout from the placed DEF, without the grid.
image-$(1): $(call flow_dir,$(1))/place_check.rpt
	mkdir -p doc/images
	echo 'read_db $(call flow_dir,$(1))/placed.odb; write_def $(call flow_dir,$(1))/placed.def' > $(call flow_dir,$(1))/write_def.tcl
	openroad -no_splash -exit $(call flow_dir,$(1))/write_def.tcl > /dev/null
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIC_DEF=$(call flow_dir,$(1))/placed.def \
	  SIC_LEFS="$(call flow_image_lefs,$(1))" SIC_IMAGE_HIDE="$(if $(filter sic_top,$(1)),M7 M8 M9 V7 V8 OBS)" SIC_IMAGE=$(FLOW_ROOT)/doc/images/$(1)_placed.png \
	  klayout -zz -r $(FLOW_SCRIPTS)/save_image.py

# The final picture is drawn from the final DEF, with its routing.
.PHONY: image-final-$(1)
image-final-$(1): $(call flow_dir,$(1))/final.odb
	mkdir -p doc/images
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIC_DEF=$(call flow_results,$(1))/6_final.def \
	  SIC_LEFS="$(call flow_image_lefs,$(1))" SIC_IMAGE_HIDE="$(if $(filter sic_top,$(1)),M7 M8 M9 V7 V8 OBS)" SIC_IMAGE=$(FLOW_ROOT)/doc/images/$(1)_final.png \
	  klayout -zz -r $(FLOW_SCRIPTS)/save_image.py

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The top's GDS holds its partitions' GDS, so a partition's new GDS streams
# the top's again: top-f4's GDS, streamed while the bank's ECO ran, held the
# bank of route-r7, and sign-off's LVS found the bank not drawn as in its
# library (eco-b4).
$(call flow_dir,sic_top)/final.gds: $(call flow_dir,sic_top)/final.odb $(foreach block,$(FLOW_BLOCKS),$(call flow_dir,$(block))/final.gds)
	$(call orfs,sic_top,do-gds)
	cp $(call flow_results,sic_top)/6_final.gds $@
finish-sic_top: $(call flow_dir,sic_top)/final.gds

# ------------------------------------------------------------
# Abstracts of the partitions
# ------------------------------------------------------------

# One session for each corner, since a session with both loaded gives the
# fast view the slow clock-to-output. The views come from the final
# database and its extracted parasitics.
flow_abstract_corner = $(call orfs,$(1),SIC_DB=$(call flow_dir,$(1))/final.odb SIC_SPEF=$(call flow_dir,$(1))/final.spef \
                         SIC_CORNER=$(2) SIC_OUT=$(call flow_dir,$(1))/abstract CORNERS=$(2) \
                         RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) run)

# Like the stages, the views are made again when the content of their
# inputs changes, never for a new date alone.
define flow_abstract
$(call flow_dir,$(1))/abstract.key: FORCE $(call flow_dir,$(1))/final.odb
	$$(call flow_key,$(1),$$@,$(addprefix $(call flow_dir,$(1))/,final.odb final.spef) flow/scripts/abstract.tcl flow/scripts/set_rc.tcl $(call FLOW_SDC,$(1)),SIC_SDC)

$(call flow_dir,$(1))/abstract/$(1).lef $(foreach corner,slow fast typical,$(call flow_dir,$(1))/abstract/$(1)_$(corner).lib) &: $(call flow_dir,$(1))/abstract.key
	mkdir -p $(call flow_dir,$(1))/abstract
	$(call flow_abstract_corner,$(1),slow)
	$(call flow_abstract_corner,$(1),fast)
	$(call flow_abstract_corner,$(1),typical)

.PHONY: abstract-$(1)
abstract-$(1): $(call flow_dir,$(1))/abstract/$(1).lef
endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call flow_abstract,$(block))))

# ------------------------------------------------------------
# Size parameter at its upper value
# ------------------------------------------------------------

# A copy of the RTL with CMULTS = 3, synthesized beside the main build.
FLOW_CMULTS3 = $(FLOW_BUILD)/cmults3

.PHONY: synth-sic_bank-cmults3
synth-sic_bank-cmults3:
	rm -rf $(FLOW_CMULTS3)/rtl
	mkdir -p $(FLOW_CMULTS3)/rtl
	cp $(FLOW_RTL)/*.sv $(FLOW_CMULTS3)/rtl/
	sed -i -E 's/(parameter +int +CMULTS *= *)2/\13/' $(FLOW_CMULTS3)/rtl/sic_pkg.sv
	grep -Eq 'parameter +int +CMULTS *= *3' $(FLOW_CMULTS3)/rtl/sic_pkg.sv
	$(MAKE) --no-print-directory FLOW_RTL=$(FLOW_CMULTS3)/rtl FLOW_BUILD=$(FLOW_CMULTS3) synth-sic_bank

# ------------------------------------------------------------
# Groups
# ------------------------------------------------------------

.PHONY: flow-synth flow-place flow-check
flow-synth: $(addprefix synth-,$(FLOW_LEVELS))
flow-place: $(addprefix place-,$(FLOW_LEVELS))
flow: flow-place

# ------------------------------------------------------------
# Global placement for continuous integration
# ------------------------------------------------------------

# The level is placed through global placement only, from the same
# floorplan, and checked there. Its cells are not legalized yet, so the
# placement check leaves legality to the full run.
define flow_global
$(call flow_dir,$(1))/global.odb: $(call flow_dir,$(1))/place.key
	$(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	SIC_FROM=$(call flow_results,$(1))/3_3_place_gp.odb SIC_TO=$$@ \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/connect_supplies.tcl > $(call flow_dir,$(1))/connect_supplies.log 2>&1

$(call flow_dir,$(1))/global_check.rpt: $(call flow_dir,$(1))/global.odb flow/scripts/check_place.tcl
	rm -f $$@.new
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=shift SIC_LEGAL=0 RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_global_shift run)
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=func SIC_LEGAL=0 RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_global_func run)
	mv $$@.new $$@

.PHONY: global-$(1)
global-$(1): $(call flow_dir,$(1))/global_check.rpt
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_global,$(level))))

# ------------------------------------------------------------
# Check demonstrations
# ------------------------------------------------------------

# Each check runs once on a faulty input and must fail, with the line that
# names the fault: a port moved off its edge and a macro turned to MX for
# the floorplan check, and an SDC pattern that matches nothing and an
# output delay without its clock in shift for the placement check.
FLOW_DEMO_LEVEL ?= sic_bank
FLOW_DEMO_DB    ?= $(call flow_dir,$(FLOW_DEMO_LEVEL))/placed.odb
FLOW_DEMO        = $(abspath $(FLOW_BUILD))/check_demo

# Command, log, name of the demonstration and the line that it must print
define flow_expect_failure
	if $(1) > $(2) 2>&1; then echo "check-demo: $(3) passed the check"; exit 1; fi
	grep -E -q '$(4)' $(2) || { tail -20 $(2); echo "check-demo: $(3) failed without '$(4)'"; exit 1; }
	echo "check-demo: $(3) fails as it must: $$(grep -E -m1 '$(4)' $(2))"
endef

.PHONY: check-demo check-demo-pin check-demo-orientation check-demo-sdc check-demo-shift
check-demo: check-demo-pin check-demo-orientation check-demo-sdc check-demo-shift

check-demo-pin check-demo-orientation: check-demo-%: $(FLOW_DEMO_DB) flow/scripts/check_demo.tcl flow/scripts/check_floorplan.tcl
	mkdir -p $(FLOW_DEMO)
	SIC_SCRIPTS=$(FLOW_SCRIPTS) SIC_DB=$(FLOW_DEMO_DB) SIC_FAULT=$* SIC_OUT=$(FLOW_DEMO)/$*.odb \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/check_demo.tcl > $(FLOW_DEMO)/$*_edit.log 2>&1
	$(call flow_expect_failure,$(call orfs,$(FLOW_DEMO_LEVEL),SIC_DB=$(FLOW_DEMO)/$*.odb RUN_SCRIPT=$(FLOW_SCRIPTS)/check_floorplan.tcl RUN_LOG_NAME_STEM=demo_$* run),$(FLOW_DEMO)/$*.log,$*,$(if $(filter pin,$*),check_floorplan: FAIL .* off: clk,check_floorplan: FAIL .* stands MX))

# The SDC of the level with one exception on a register that does not exist
check-demo-sdc: $(FLOW_DEMO_DB) flow/scripts/check_place.tcl
	mkdir -p $(FLOW_DEMO)
	{ cat constraints/$(FLOW_DEMO_LEVEL)_func.sdc; echo 'set_false_path -hold -to [get_pins u_renamed_register/D]'; } > $(FLOW_DEMO)/unmatched.sdc
	$(call flow_expect_failure,$(call orfs,$(FLOW_DEMO_LEVEL),SIC_DB=$(FLOW_DEMO_DB) SIC_REPORT=$(FLOW_DEMO)/sdc.rpt SIC_MODE=func SIC_LEGAL=0 SIC_CHECK_SDC=$(FLOW_DEMO)/unmatched.sdc RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=demo_sdc run),$(FLOW_DEMO)/sdc.log,sdc,check_place: FAIL get_pins u_renamed_register/D matches nothing)

# The shift SDC of the level with the output delay of iss_out_valid set again
# without its clock, which replaces the clocked one. The register behind the
# port is clocked straight from clk, with no clock gate between. Note that
# unset_output_delay would not serve here, because check_setup still counts
# the delay that it removes.
check-demo-shift: $(FLOW_DEMO_DB) flow/scripts/check_place.tcl
	mkdir -p $(FLOW_DEMO)
	{ cat constraints/$(FLOW_DEMO_LEVEL)_shift.sdc; echo 'set_output_delay 0 [get_ports iss_out_valid]'; } > $(FLOW_DEMO)/shift_output.sdc
	$(call flow_expect_failure,$(call orfs,$(FLOW_DEMO_LEVEL),SIC_DB=$(FLOW_DEMO_DB) SIC_REPORT=$(FLOW_DEMO)/shift.rpt SIC_MODE=shift SIC_LEGAL=0 SIC_CHECK_SDC=$(FLOW_DEMO)/shift_output.sdc RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=demo_shift run),$(FLOW_DEMO)/shift.log,shift,check_place: FAIL shift: 1 of 1 unconstrained endpoints? without a bound: iss_out_valid)

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

# The bank is placed through global placement and checked, the weight
# engine and the top are synthesized, and the constraints of every level
# go through sign-off's early run on the furthest database that CI builds.
# The checks then show that they fail on faulty inputs.
FLOW_EARLY = $(BUILD)/signoff

.PHONY: ci-flow ci-flow-demo $(addprefix ci-flow-early-,$(FLOW_LEVELS))
ci-flow: $(addprefix ci-flow-early-,$(FLOW_LEVELS)) ci-flow-demo check-multipliers check-multipliers-demo

ci-flow-early-sic_bank: global-sic_bank
	signoff run signoff/sic_bank.toml --early $(call flow_dir,sic_bank)/global.odb --out $(FLOW_EARLY)/sic_bank_early -j 4

ci-flow-early-sic_weight: synth-sic_weight
	signoff run signoff/sic_weight.toml --early $(call flow_dir,sic_weight)/synth.v --out $(FLOW_EARLY)/sic_weight_early -j 4

# The top has no partition views in CI, so its early configuration leaves them out.
ci-flow-early-sic_top: synth-sic_top
	signoff run signoff/sic_top_early.toml --early $(call flow_dir,sic_top)/synth.v --out $(FLOW_EARLY)/sic_top_early -j 4

ci-flow-demo: global-sic_bank
	$(MAKE) --no-print-directory FLOW_DEMO_LEVEL=sic_bank FLOW_DEMO_DB=$(call flow_dir,sic_bank)/global.odb check-demo

# ------------------------------------------------------------
# Multiplier equivalence
# ------------------------------------------------------------

# Each synthesized multiplier module against its Booth form before the full
# adders were mapped (booth.tcl writes it), with the cells' Liberty
# functions. The demonstration swaps the outputs of one full adder in a
# copy of the bank's netlist, which the check must fail.
FLOW_CHECK_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*))
FLOW_MULTIPLIER_LEVELS = sic_bank sic_weight

flow_check_multipliers = SIC_WORK=$(2).eq SIC_LIBS='$(FLOW_CHECK_LIBS)' SIC_NETLIST=$(2) \
  SIC_GOLD=$(call flow_dir,$(1))/objects/asap7/$(1)/base/sic_multipliers.rtlil \
  yosys -c flow/scripts/check_multipliers.tcl > $(2).eq.log 2>&1

.PHONY: check-multipliers check-multipliers-demo $(addprefix check-multipliers-,$(FLOW_MULTIPLIER_LEVELS))
check-multipliers: $(addprefix check-multipliers-,$(FLOW_MULTIPLIER_LEVELS))

$(addprefix check-multipliers-,$(FLOW_MULTIPLIER_LEVELS)): check-multipliers-%: synth-% flow/scripts/check_multipliers.tcl
	@command -v yosys-abc > /dev/null || { echo "check-multipliers: FAIL yosys-abc not found"; exit 1; }
	@$(call flow_check_multipliers,$*,$(call flow_dir,$*)/synth.v) \
	  || { grep -h "^check_multipliers\|ERROR" $(call flow_dir,$*)/synth.v.eq.log; echo "check-multipliers: FAIL $*"; exit 1; }
	@grep -h "^check_multipliers" $(call flow_dir,$*)/synth.v.eq.log

check-multipliers-demo: synth-sic_bank flow/scripts/check_multipliers.tcl
	@perl -0pe 's/(FAx1_ASAP7_75t_L [^;]*?)\.CON\(([^)]*)\)([^;]*?)\.SN\(([^)]*)\)/$$1.CON($$4)$$3.SN($$2)/' \
	  $(call flow_dir,sic_bank)/synth.v > $(call flow_dir,sic_bank)/swapped.v
	@! cmp -s $(call flow_dir,sic_bank)/synth.v $(call flow_dir,sic_bank)/swapped.v \
	  || { echo "check-multipliers-demo: FAIL no full adder to swap"; exit 1; }
	@if $(call flow_check_multipliers,sic_bank,$(call flow_dir,sic_bank)/swapped.v); then \
	  echo "check-multipliers-demo: FAIL the swapped full adder passed"; exit 1; \
	else \
	  grep -h "FAIL sic_multipliers" $(call flow_dir,sic_bank)/swapped.v.eq.log; \
	  echo "check-multipliers-demo: the swapped full adder fails, as it must"; \
	fi

# ------------------------------------------------------------
# One multiply-accumulate unit
# ------------------------------------------------------------

# The bank's multiply-accumulate unit synthesized alone with the levels'
# settings, and its worst path at SS after buffering without wires, to
# compare multiplier mappings on one unit
FLOW_UNIT = $(call flow_dir,unit)

.PHONY: unit-mac
unit-mac:
	rm -rf $(FLOW_UNIT)
	$(call orfs_synth,unit,synth)
	UNIT_NETLIST=$(FLOW_UNIT)/results/asap7/sic_bank_cmac/base/1_2_yosys.v UNIT_SDC=flow/unit/unit.sdc \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/scripts/unit_timing.tcl > $(FLOW_UNIT)/unit_timing.rpt 2>&1
	grep "Chip area for" $(FLOW_UNIT)/reports/asap7/sic_bank_cmac/base/synth_stat.txt | tail -1
	grep -E "^unit:|^wns|^tns" $(FLOW_UNIT)/unit_timing.rpt
