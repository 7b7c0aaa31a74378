# ============================================================
# Makefile
# Waxahachie-SIC build and sign-off targets
# ============================================================

SHELL := /bin/bash
BUILD := build

# The system interpreter, so that builds need no user environment
PYTHON ?= /usr/bin/python3

.PHONY: all model bench flow signoff clean

all: flow

include model/model.mk
include tb/tb.mk
include tb/gates/gates.mk
include flow/flow.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/targets.mk

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------

SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-model ci-signoff ci-signoff-sic_top ci-signoff-sic_bank ci-signoff-sic_weight ci-tb

# The committed cases must be exactly what the model writes.
ci-model: model
	git diff --exit-code --stat tests/cases

ci-signoff-sic_top:
	signoff run signoff/sic_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci_sic_top -j 4

ci-signoff-sic_bank ci-signoff-sic_weight: ci-signoff-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci_$* -j 3

ci-signoff: ci-signoff-sic_top ci-signoff-sic_bank ci-signoff-sic_weight

# The four-state check of the RTL, and the demonstrations that it and the
# bench's reset in a P readout fail on the faults that they are there for.
ci-tb: xcheck-rtl xcheck-rtl-demo bench-demo

ci: ci-model ci-signoff ci-flow ci-tb
