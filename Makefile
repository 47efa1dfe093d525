# Cliffrose-MDE build

PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all model model-test ci bench signoff early check-floorplan clean

all: model

# Regenerate the test vectors from the reference model
model: model-test
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) model/test_model.py

# Function checks on the RTL
bench:
	$(SIGNOFF) run signoff/mde.toml --only lock,design,bench --out build/signoff-bench

-include flow/flow.mk

clean:
	rm -rf build/*
