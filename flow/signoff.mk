# ============================================================
# signoff.mk
# Sign-off runs of every level and the project's own checks
# ============================================================

SIGNOFF_OUT   = $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# --record writes the run's figures to runs/signoff.csv, which is committed.
SIGNOFF_FLAGS ?=

# ------------------------------------------------------------
# Sign-off of each level
# ------------------------------------------------------------

# Each level gets its own output folder, since a run empties its folder.
# The top's run needs the partitions' runs, whose verdicts its levels
# check reads.
.PHONY: signoff-sic_bank signoff-sic_weight signoff-sic_top
signoff-sic_bank: finish-sic_bank
signoff-sic_weight: finish-sic_weight
signoff-sic_top: finish-sic_top signoff-sic_bank signoff-sic_weight

# A run fails here only when it gives no verdict (ERROR, a crash), so that
# the top is still judged when a partition fails; the verdicts are judged
# by the signoff target below.
signoff-sic_bank signoff-sic_weight signoff-sic_top: signoff-%:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_OUT)/$*.log; \
	  tail -1 $(SIGNOFF_OUT)/$*.log | grep -Eq '^SIGNOFF (PASS|OPEN|FAIL)'

# ------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------

# Every level from its sources to GDS and through sign-off, then flat
# timing, the scan flush, the four-state checks of the netlists and of the
# RTL, the bench, the multiplier equivalence and the targets that sign-off
# leaves out. Every part runs; the verdict comes last and needs SIGNOFF PASS
# at every level and every own check to pass.
SIGNOFF_PARTS = signoff-sic_top flat-timing scan-flush xcheck xcheck-rtl bench check-multipliers

.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_PARTS) GATES_STAGE=final || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	for level in sic_bank sic_weight sic_top; do \
	  verdict=$$(tail -1 $(SIGNOFF_OUT)/$$level.log 2>/dev/null); \
	  echo "signoff: $$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every level and every own check passes"

# ------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------

# The libraries of one corner as the flow lists them, with the SRAM views
# and without the partitions' own views.
flat_libs = $$($(call orfs,sic_top,SIC_FLAT=1 print-$(1)_LIB_FILES) | sed -n 's/^$(1)_LIB_FILES: //p')

FLAT_OUT       = $(abspath $(FLOW_BUILD))/flat
FLAT_NETLISTS  = $(foreach level,sic_top sic_bank sic_weight,$(call flow_dir,$(level))/final.v)
FLAT_SPEFS     = $(foreach bank,0 1 2 3,u_bank$(bank) $(call flow_dir,sic_bank)/final.spef) \
                 u_weight $(call flow_dir,sic_weight)/final.spef
# Mode, corner and check of each run: setup at SS, hold at SS and FF
FLAT_RUNS      = func_slow_setup func_slow_hold func_fast_hold \
                 shift_slow_setup shift_slow_hold shift_fast_hold

# One session: mode, corner, check, SDC, report and, for the demonstration,
# the partitions' parasitics
flat_command = SIC_FLAT_MODE=$(1) SIC_FLAT_CORNER=$(2) SIC_FLAT_CHECK=$(3) SIC_FLAT_SDC=$(4) SIC_FLAT_REPORT=$(5) \
  SIC_FLAT_LIBS="$(call flat_libs,$(if $(filter slow,$(2)),SLOW,FAST))" \
  SIC_FLAT_NETLISTS="$(FLAT_NETLISTS)" \
  SIC_FLAT_TOP_SPEF=$(call flow_dir,sic_top)/final.spef SIC_FLAT_SPEFS="$(or $(6),$(FLAT_SPEFS))" \
  sta -no_splash -exit $(FLOW_SCRIPTS)/flat_timing.tcl

flat_run = $(word $(2),$(subst _, ,$(1)))

.PHONY: flat-timing flat-timing-demo
flat-timing: $(addprefix $(FLAT_OUT)/,$(addsuffix .rpt,$(FLAT_RUNS)))

$(FLAT_OUT)/%.rpt: $(FLAT_NETLISTS) flow/scripts/flat_timing.tcl $(FLOW_SDC_TOP)
	mkdir -p $(FLAT_OUT)
	$(call flat_command,$(call flat_run,$*,1),$(call flat_run,$*,2),$(call flat_run,$*,3),constraints/sic_top_$(call flat_run,$*,1).sdc,$@.new) \
	  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	grep '^flat_timing:' $@.log
	mv $@.new.paths $@.paths
	mv $@.new.skew $@.skew
	mv $@.new.ports $@.ports
	mv $@.new $@

FLOW_SDC_TOP = $(call FLOW_SDC,sic_top)

# The same session with the core clock at 600 ps must fail on setup, one
# with 500 ps of hold uncertainty on hold at SS, and one without the weight
# engine's parasitics on their annotation.
flat-timing-demo: $(FLAT_NETLISTS) flow/scripts/flat_timing.tcl
	mkdir -p $(FLAT_OUT)/demo
	sed 's/-period 1000 /-period 600 /' constraints/sic_top_func.sdc > $(FLAT_OUT)/demo/fast_clock.sdc
	grep -q -- '-period 600 ' $(FLAT_OUT)/demo/fast_clock.sdc
	$(call flow_expect_failure,$(call flat_command,func,slow,setup,$(FLAT_OUT)/demo/fast_clock.sdc,$(FLAT_OUT)/demo/fast_clock.rpt),$(FLAT_OUT)/demo/run.log,flat-timing,flat_timing: FAIL func slow setup slack)
	{ cat constraints/sic_top_func.sdc; echo 'set_clock_uncertainty -hold 500 [get_clocks clk]'; } > $(FLAT_OUT)/demo/hold_margin.sdc
	$(call flow_expect_failure,$(call flat_command,func,slow,hold,$(FLAT_OUT)/demo/hold_margin.sdc,$(FLAT_OUT)/demo/hold_margin.rpt),$(FLAT_OUT)/demo/hold_margin.log,flat-timing,flat_timing: FAIL func slow hold slack)
	$(call flow_expect_failure,$(call flat_command,func,slow,setup,constraints/sic_top_func.sdc,$(FLAT_OUT)/demo/no_weight_spef.rpt,$(filter-out u_weight $(call flow_dir,sic_weight)/final.spef,$(FLAT_SPEFS))),$(FLAT_OUT)/demo/no_weight_spef.log,flat-timing,flat_timing: FAIL [0-9]+ loaded drivers without parasitics)
