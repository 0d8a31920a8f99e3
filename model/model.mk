PYTHON ?= python3
TAPS ?= 4
MODEL_ENV = OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4

.PHONY: model-check cases

model-check:
	$(MODEL_ENV) $(PYTHON) model/check_float.py

cases:
	$(MODEL_ENV) $(PYTHON) model/gen_cases.py --taps $(TAPS)
