# Protocol models and golden vectors

MODEL_BUILD ?= build/model

.PHONY: model golden

# Check both Murphi models and their mutants
model:
	python3 model/run_models.py --build $(MODEL_BUILD)

# Write the testbench vectors in tests/cases
golden:
	python3 model/make_golden.py
