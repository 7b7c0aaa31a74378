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
