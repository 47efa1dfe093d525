# Project checks

CHECKS_PYTHON ?= python3
CHECKS_WORK := build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/mde/base
CHECKS_CASES := tests/cases/checks

.PHONY: check-four-state

# Control outputs after reset, on the synthesized netlist
CHECKS_SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

check-four-state:
	$(CHECKS_PYTHON) scripts/checks/four_state.py --netlist $(CHECKS_SYNTH_NETLIST) \
		--work $(CHECKS_WORK)/four_state --pending $(CHECKS_WORK)/four_state.pending
