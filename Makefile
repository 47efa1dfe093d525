# Cliffrose-MDE build

PYTHON ?= python3
SIGNOFF ?= signoff
GLOBAL_PLACED_ODB = build/flow/results/asap7/mde/base/3_3_place_gp.odb

.PHONY: all model model-test bench function ci early ir-sources signoff signoff-checks count clean

all: model

# Regenerate the test vectors from the reference model
model: model-test
	$(PYTHON) model/cases.py

model-test:
	$(PYTHON) model/test_model.py

# Lock, design and testbench on the RTL
bench:
	$(SIGNOFF) run signoff/mde.toml --only lock,design,bench --out build/signoff-bench

# Function checks that CI runs, mutants and coverage included
function:
	$(SIGNOFF) run signoff/mde.toml --only lock,design,bench,mutants,coverage --out build/signoff-function

# Constraints and taps on the globally placed database
early: global-place
	$(SIGNOFF) run signoff/mde.toml --early $(GLOBAL_PLACED_ODB) --out build/signoff-early

# Cell count at each lane count
count:
	scripts/count_cells.sh 4
	scripts/count_cells.sh 5

# Continuous integration
# The function checks, the loop stall check and the own checks' bad inputs run beside synthesis and global placement.
ci: model-test
	$(MAKE) -j3 function global-place check-bad-inputs check-loop
	$(MAKE) early floorplan-check floorplan-check-bad eco-swap-test

# IR feed points from the final grid, held against the committed ones
FINAL_ODB = build/flow/results/asap7/mde/eco/6_final.odb

ir-sources: $(FINAL_ODB)
	openroad -python -no_splash -exit scripts/ir_sources.py $(FINAL_ODB) build/mde.power.toml
	diff -u signoff/mde.power.toml build/mde.power.toml

# Whole sign-off run and the project's own checks
# Give SIGNOFF_RUN_FLAGS=--record to write the run's figures to runs/signoff.csv.
SIGNOFF_RUN_FLAGS ?=

signoff: final ir-sources views
	-$(SIGNOFF) run signoff/mde.toml --out build/signoff-full $(SIGNOFF_RUN_FLAGS)
	-$(MAKE) views-check
	$(MAKE) checks

-include flow/flow.mk
include scripts/checks.mk
include scripts/compare.mk
include scripts/throughput.mk

clean:
	rm -rf build/*
