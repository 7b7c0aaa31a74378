# ============================================================
# Makefile
# Waxahachie-SIC build and sign-off targets
# ============================================================

SHELL := /bin/bash
BUILD := build

.PHONY: all model bench flow signoff clean

all: flow

include model/model.mk
include tb/tb.mk
include flow/flow.mk
