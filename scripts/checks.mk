# Project checks

CHECKS_PYTHON ?= python3
CHECKS_WORK := build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/mde/base
CHECKS_CASES := tests/cases/checks

.PHONY: check-four-state check-scan-shift check-scan-shift-case

# Control outputs after reset, on the synthesized netlist
CHECKS_SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

check-four-state:
	$(CHECKS_PYTHON) scripts/checks/four_state.py --netlist $(CHECKS_SYNTH_NETLIST) \
		--work $(CHECKS_WORK)/four_state --pending $(CHECKS_WORK)/four_state.pending

# Shift through every chain of the stitched design
CHECKS_SCAN_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_SCAN_CHAINS ?= build/flow/scan_chains.txt

check-scan-shift:
	$(CHECKS_PYTHON) scripts/checks/scan_shift.py --odb $(CHECKS_SCAN_ODB) --chains $(CHECKS_SCAN_CHAINS) \
		--work $(CHECKS_WORK)/scan_shift --pending $(CHECKS_WORK)/scan_shift.pending

# Shift through the small stitched netlist of the test cases
check-scan-shift-case:
	$(CHECKS_PYTHON) scripts/checks/scan_shift.py --netlist $(CHECKS_CASES)/scan_stitched.v \
		--chains $(CHECKS_CASES)/scan_stitched_chains.txt \
		--work $(CHECKS_WORK)/cases/scan_stitched --pending $(CHECKS_WORK)/cases/scan_stitched.pending
