# ============================================================
# flow.mk
# Physical flow of every level on OpenROAD-flow-scripts
# ============================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_BUILD  ?= $(BUILD)/flow
FLOW_CORES  ?= 4
FLOW_RTL    ?= rtl
FLOW_LEVELS  = sic_bank sic_weight sic_top
FLOW_BLOCKS  = sic_bank sic_weight

# The platform assigns DONT_USE_CELLS with '=', so it must come from the
# command line. DFFHQx4 is the only flop with Q and has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ROOT    := $(abspath .)
FLOW_SCRIPTS  = $(FLOW_ROOT)/flow/scripts

flow_dir     = $(abspath $(FLOW_BUILD)/$(1))
flow_results = $(call flow_dir,$(1))/results/asap7/$(1)/base

# ORFS runs each step in the project's root, so SDC paths resolve alike in
# the flow and at sign-off.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         FLOW_HOME=$(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(call flow_dir,$(1)) \
         NUM_CORES=$(FLOW_CORES) \
         SIC_RTL=$(abspath $(FLOW_RTL)) \
         SIC_BLOCKS=$(abspath $(FLOW_BUILD)) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)' \
         $(2)

# ------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------

# A key holds the stage's settings as the flow sees them and the checksums
# of its input files. It is rewritten only when either changes, so a stage
# reruns when the content of its inputs changes, never for a new date alone.
define flow_key
@mkdir -p $(dir $(2))
@{ $(call orfs,$(1),$(addprefix print-,$(4))) | tee $(2).vars; md5sum $(3) $(5) | cut -d' ' -f1; } > $(2).new
@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); echo "flow: inputs of $(notdir $(2)) changed"; fi
endef

FLOW_SDC       = $(wildcard constraints/$(1)_*.sdc) constraints/sic_common.sdc
FLOW_BLOCK_VIEWS = $(foreach block,$(FLOW_BLOCKS),$(call flow_dir,$(block))/abstract/$(block).lef \
                     $(call flow_dir,$(block))/abstract/$(block)_slow.lib \
                     $(call flow_dir,$(block))/abstract/$(block)_fast.lib)
flow_views = $(if $(filter sic_top,$(1)),$(FLOW_BLOCK_VIEWS))
FLOW_MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram_256x128.lef fakeregfile_64x64.lef)
flow_image_lefs = $(FLOW_MACRO_LEFS) $(if $(filter sic_top,$(1)),$(filter %.lef,$(FLOW_BLOCK_VIEWS)))

# Settings and scripts that each stage reads
FLOW_SYNTH_VARS     = VERILOG_FILES SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_ARGS \
                      ADDER_MAP_FILE CORNER ASAP7_USE_VT ABC_CLOCK_PERIOD_IN_PS ABC_AREA \
                      DONT_USE_CELLS LIB_FILES ADDITIONAL_LEFS
FLOW_FLOORPLAN_VARS = DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_SITE \
                      SIC_M6_PITCH SIC_M6_OFFSET SIC_M6_WIDTH CORNERS SLOW_LIB_FILES \
                      FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER SIC_SDC SIC_FLOW
FLOW_PLACE_VARS     = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SIC_SCAN_CHAINS \
                      SETUP_SLACK_MARGIN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
FLOW_CTS_VARS       = HOLD_SLACK_MARGIN CTS_ARGS CTS_BUF_DISTANCE CTS_CLUSTER_SIZE \
                      SKIP_CTS_REPAIR_TIMING
FLOW_ROUTE_VARS     = MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT DETAILED_ROUTE_ARGS
FLOW_FINISH_VARS    = GDS_ALLOW_EMPTY

FLOW_FLOORPLAN_TCL = $(addprefix flow/scripts/,floorplan_util.tcl pins.tcl macro_place.tcl \
                       top_partitions.tcl scan_swap.tcl pdn.tcl set_rc.tcl)
FLOW_PLACE_TCL     = $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl post_place.tcl)
FLOW_CTS_TCL       = flow/scripts/cts_repair.tcl

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------

define flow_level

$(call flow_dir,$(1))/synth.key: FORCE $(call flow_views,$(1))
	$$(call flow_key,$(1),$$@,$(call flow_views,$(1)) flow/synth/sic_clock_gate.sv,$(FLOW_SYNTH_VARS),$$$$(sed -n 's/^VERILOG_FILES: //p' $$@.vars))

$(call flow_dir,$(1))/synth.v: $(call flow_dir,$(1))/synth.key
	$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)
	cp $(call flow_results,$(1))/1_2_yosys.v $$@
	cp $(call flow_dir,$(1))/reports/asap7/$(1)/base/synth_stat.txt $(call flow_dir,$(1))/synth_stat.txt

$(call flow_dir,$(1))/floorplan.key: FORCE $(call flow_dir,$(1))/synth.v
	$$(call flow_key,$(1),$$@,$$< $(call FLOW_SDC,$(1)) $(FLOW_FLOORPLAN_TCL),$(FLOW_FLOORPLAN_VARS))

$(call flow_dir,$(1))/floorplan.odb: $(call flow_dir,$(1))/floorplan.key
	$(call orfs,$(1),do-floorplan)
	cp $(call flow_results,$(1))/2_floorplan.odb $$@

$(call flow_dir,$(1))/place.key: FORCE $(call flow_dir,$(1))/floorplan.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/floorplan.key $(FLOW_PLACE_TCL),$(FLOW_PLACE_VARS))

$(call flow_dir,$(1))/placed.odb: $(call flow_dir,$(1))/place.key
	$(call orfs,$(1),do-place)
	cp $(call flow_results,$(1))/3_place.odb $$@

$(call flow_dir,$(1))/place_check.rpt: $(call flow_dir,$(1))/placed.odb flow/scripts/check_place.tcl flow/scripts/check_floorplan.tcl
	rm -f $$@.new
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=shift RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_place_shift run)
	$(call orfs,$(1),SIC_DB=$$< SIC_REPORT=$$@.new SIC_MODE=func RUN_SCRIPT=$(FLOW_SCRIPTS)/check_place.tcl RUN_LOG_NAME_STEM=check_place_func run)
	mv $$@.new $$@

$(call flow_dir,$(1))/cts.key: FORCE $(call flow_dir,$(1))/placed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/place.key $(FLOW_CTS_TCL),$(FLOW_CTS_VARS))

$(call flow_dir,$(1))/cts.odb: $(call flow_dir,$(1))/cts.key
	$(call orfs,$(1),do-cts)
	cp $(call flow_results,$(1))/4_cts.odb $$@

$(call flow_dir,$(1))/route.key: FORCE $(call flow_dir,$(1))/cts.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/cts.key,$(FLOW_ROUTE_VARS))

$(call flow_dir,$(1))/routed.odb: $(call flow_dir,$(1))/route.key
	$(call orfs,$(1),do-route)
	cp $(call flow_results,$(1))/5_route.odb $$@

$(call flow_dir,$(1))/final.key: FORCE $(call flow_dir,$(1))/routed.odb
	$$(call flow_key,$(1),$$@,$(call flow_dir,$(1))/route.key,$(FLOW_FINISH_VARS))

$(call flow_dir,$(1))/final.odb: $(call flow_dir,$(1))/final.key
	$(call orfs,$(1),do-finish)
	cp $(call flow_results,$(1))/6_final.odb $$@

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
	  SIC_LEFS="$(call flow_image_lefs,$(1))" SIC_IMAGE=$(FLOW_ROOT)/doc/images/$(1)_placed.png \
	  klayout -zz -r $(FLOW_SCRIPTS)/save_image.py

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ------------------------------------------------------------
# Abstracts of the partitions
# ------------------------------------------------------------

# One session for each corner, since a session with both loaded gives the
# fast view the slow clock-to-output.
define flow_abstract
$(call flow_dir,$(1))/abstract/$(1).lef $(call flow_dir,$(1))/abstract/$(1)_slow.lib $(call flow_dir,$(1))/abstract/$(1)_fast.lib &: $(call flow_dir,$(1))/place_check.rpt flow/scripts/abstract.tcl
	mkdir -p $(call flow_dir,$(1))/abstract
	$(call orfs,$(1),SIC_DB=$(call flow_dir,$(1))/placed.odb SIC_CORNER=slow SIC_OUT=$(call flow_dir,$(1))/abstract CORNERS=slow RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl run)
	$(call orfs,$(1),SIC_DB=$(call flow_dir,$(1))/placed.odb SIC_CORNER=fast SIC_OUT=$(call flow_dir,$(1))/abstract CORNERS=fast RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl run)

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
