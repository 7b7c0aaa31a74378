# ============================================================
# model.mk
# Reference model cases and convergence check
# ============================================================

MODEL_PYTHON := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1 $(PYTHON)
MODEL_BUILD  := $(BUILD)/model

.PHONY: model-cases model-converge

model: model-cases model-converge

model-cases:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

# The cases come first, so that they are written even when a figure misses.
model-converge: model-cases
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; $(MODEL_PYTHON) model/converge.py | tee $(MODEL_BUILD)/converge.log
