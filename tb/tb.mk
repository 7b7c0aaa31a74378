# ============================================================
# tb.mk
# Top-level testbench build and runs
# ============================================================

TB_BUILD := $(BUILD)/tb
TB_BIN   := $(TB_BUILD)/sic_tb
TB_RTL   := rtl/sic_pkg.sv $(filter-out rtl/sic_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)
TB_SRC   := tb/sic_tb.sv
TB_INC   := $(wildcard tb/*.svh)

# One entry per run, plusargs joined by commas, as in the bench list of designs/sic_top.json
BENCH_RUNS := \
  test=workload \
  test=backpressure,seed=3 \
  test=isolated \
  test=readout,seed=5 \
  test=ctx_reset \
  test=oos_mismatch \
  test=ascending \
  test=x0_rank1 \
  test=lambda_change \
  test=core_reset,seed=7 \
  test=apb_reset,seed=11 \
  test=leakage_step

.PHONY: bench bench-build

bench-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_SRC) $(TB_INC)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module sic_tb -Itb -Mdir $(TB_BUILD)/obj -o sic_tb $(TB_RTL) $(TB_SRC) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
	cp $(TB_BUILD)/obj/sic_tb $(TB_BIN)

# A run passes on a last line of BENCH PASS with no failure line before it.
bench: $(TB_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(TB_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) +$${run//,/ +} +period_ns=1 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'PASS %-26s %6.1f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL %-26s %6.1f s  %s\n' $$run $$seconds "$$last"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/     /'; \
	done; \
	exit $$failed

# ------------------------------------------------------------
# Four-state check of the RTL
# ------------------------------------------------------------

# Yosys reads the RTL as synthesis does (read_slang, processes, memories
# kept whole) and writes it as Verilog, and Icarus runs the four-state check
# of tb/gates/xcheck_tb.sv on it, with every register, latch and memory word
# unknown at start. The bench simulates in two states, where an undriven
# port bit reads 0 like a tie and a register that reset misses starts at 0,
# so neither fault shows at its outputs; here the first reads z and the
# second X. Besides the control outputs that the gate-level run judges, the
# RTL's scan_out must read 0 from time zero, since the RTL ties it to 0.
XCHECK_RTL_BUILD   := $(TB_BUILD)/xcheck_rtl
XCHECK_RTL_DEMO    := $(XCHECK_RTL_BUILD)/demo
XCHECK_RTL_TIMEOUT ?= 300

# RTL directory, work directory
define xcheck_rtl_build
	@for tool in yosys iverilog vvp; do \
	  command -v $$tool > /dev/null || { echo "xcheck-rtl: FAIL $$tool not found"; exit 1; }; \
	done
	rm -rf $(2)/sic_top_rtl.v $(2)/xcheck.vvp
	mkdir -p $(2)
	yosys -q -l $(2)/yosys.log -p "read_slang $(patsubst rtl/%,$(1)/%,$(TB_RTL)) --top sic_top; \
	  hierarchy -top sic_top; proc; memory -nomap; opt_clean; write_verilog -noattr $(2)/sic_top_rtl.v" \
	  > /dev/null 2>&1 || { tail -20 $(2)/yosys.log; echo "xcheck-rtl: FAIL the RTL was not read"; exit 1; }
	iverilog -g2012 -DXCHECK_RTL -s xcheck_tb -o $(2)/xcheck.vvp $(2)/sic_top_rtl.v tb/gates/xcheck_tb.sv \
	  > $(2)/iverilog.log 2>&1 || { tail -20 $(2)/iverilog.log; echo "xcheck-rtl: FAIL the check was not built"; exit 1; }
endef

.PHONY: xcheck-rtl xcheck-rtl-demo
xcheck-rtl: GATES_TIMEOUT = $(XCHECK_RTL_TIMEOUT)
xcheck-rtl: $(TB_RTL) tb/gates/xcheck_tb.sv
	$(call xcheck_rtl_build,rtl,$(XCHECK_RTL_BUILD))
	@$(call gates_run,vvp -n $(XCHECK_RTL_BUILD)/xcheck.vvp,$(XCHECK_RTL_BUILD)/xcheck.log,XCHECK)

# A copy of the RTL without the tie of scan_out[1], so that the port bit has
# no driver. The check must fail on scan_out.
xcheck-rtl-demo: GATES_TIMEOUT = $(XCHECK_RTL_TIMEOUT)
xcheck-rtl-demo: $(TB_RTL) tb/gates/xcheck_tb.sv
	rm -rf $(XCHECK_RTL_DEMO)/rtl
	mkdir -p $(XCHECK_RTL_DEMO)
	cp -r rtl $(XCHECK_RTL_DEMO)/rtl
	sed -i '/^  assign scan_out\[1\] = 1.b0;$$/d' $(XCHECK_RTL_DEMO)/rtl/sic_top.sv
	@[ "$$(diff rtl/sic_top.sv $(XCHECK_RTL_DEMO)/rtl/sic_top.sv | grep -c '^[<>]')" = 1 ] \
	  || { echo "xcheck-rtl-demo: FAIL the tie of scan_out[1] was not found exactly once"; exit 1; }
	$(call xcheck_rtl_build,$(XCHECK_RTL_DEMO)/rtl,$(XCHECK_RTL_DEMO))
	@if $(call gates_run,vvp -n $(XCHECK_RTL_DEMO)/xcheck.vvp,$(XCHECK_RTL_DEMO)/xcheck.log,XCHECK); then \
	  echo "xcheck-rtl-demo: FAIL, the check passed an undriven scan_out[1]"; exit 1; fi
	@grep -q '^XCHECK FAIL scan_out is not 0' $(XCHECK_RTL_DEMO)/xcheck.log \
	  || { echo "xcheck-rtl-demo: FAIL, the check did not fail on scan_out"; exit 1; }; \
	echo "xcheck-rtl-demo: PASS, the check fails as it must on scan_out"

# ------------------------------------------------------------
# Bench demonstration
# ------------------------------------------------------------

# A copy of the RTL in which the bank engine's reset no longer clears
# beat_active_q, so that a core reset while a bank returns the beats of P
# leaves the rest of them to follow the release. The run core_reset must
# fail on READ_DATA, which reads 0 after a core reset.
BENCH_DEMO := $(TB_BUILD)/demo

.PHONY: bench-demo
bench-demo: $(TB_RTL) $(TB_SRC) $(TB_INC)
	rm -rf $(BENCH_DEMO)
	mkdir -p $(BENCH_DEMO)
	cp -r rtl $(BENCH_DEMO)/rtl
	sed -i '0,/^      beat_active_q <= 1.b0;$$/s//      ;/' $(BENCH_DEMO)/rtl/sic_bank_engine.sv
	@changed=$$(diff rtl/sic_bank_engine.sv $(BENCH_DEMO)/rtl/sic_bank_engine.sv | sed -n 's/^\([0-9]*\)c[0-9]*$$/\1/p'); \
	[ -n "$$changed" ] && [ "$$(diff rtl/sic_bank_engine.sv $(BENCH_DEMO)/rtl/sic_bank_engine.sv | grep -c '^[<>]')" = 2 ] && \
	  sed -n "$$((changed - 1))p" rtl/sic_bank_engine.sv | grep -q 'if (!rst_n) begin' \
	  || { echo "bench-demo: FAIL the reset of beat_active_q was not found exactly once"; exit 1; }
	verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
	  --top-module sic_tb -Itb -Mdir $(BENCH_DEMO)/obj -o sic_tb \
	  $(patsubst rtl/%,$(BENCH_DEMO)/rtl/%,$(TB_RTL)) $(TB_SRC) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > $(BENCH_DEMO)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DEMO)/build.log; echo "bench-demo: FAIL the bench was not built"; exit 1; }
	@log=$(BENCH_DEMO)/core_reset.log; \
	timeout 120 $(BENCH_DEMO)/obj/sic_tb +test=core_reset +seed=7 +period_ns=1 > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "bench-demo: FAIL, the run core_reset passed a bank engine whose reset misses beat_active_q"; exit 1; fi; \
	grep -q '^BENCH FAIL .*READ_DATA after a core reset [0-9]* cycles into a P readout' $$log \
	  || { tail -5 $$log; echo "bench-demo: FAIL, the run core_reset did not fail on READ_DATA"; exit 1; }; \
	grep -m1 '^BENCH FAIL' $$log; \
	echo "bench-demo: PASS, the run core_reset fails as it must on READ_DATA"
