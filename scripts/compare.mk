# Wire estimates against extraction

COMPARE_OPENROAD ?= openroad -no_splash -exit -threads 4
COMPARE_RESULTS ?= build/flow/results/asap7/mde
COMPARE_WORK ?= build/compare
COMPARE_RC ?= flow/rc.tcl
COMPARE_INPUTS = COMPARE_ODB=$(COMPARE_RESULTS)/base/5_route.odb COMPARE_SDC=$(COMPARE_RESULTS)/base/5_route.sdc \
	COMPARE_SPEF=$(COMPARE_RESULTS)/eco/5_eco_input.spef COMPARE_RC="$(COMPARE_RC)"

.PHONY: rc-compare rc-fit rc-compare-bad-inputs

# Clock tree stages, then the worst setup paths at the slow corner and hold paths at the fast one
# Give COMPARE_ESTIMATE=global_routing to compare global-route estimates, which routes the database again.
rc-compare:
	mkdir -p $(COMPARE_WORK)
	$(COMPARE_INPUTS) COMPARE_DUMP=$(COMPARE_WORK)/sinks.txt \
		$(COMPARE_OPENROAD) scripts/clock_compare.tcl > $(COMPARE_WORK)/clock_compare.log
	grep '^clock_compare' $(COMPARE_WORK)/clock_compare.log
	for corner in slow fast; do \
		echo "rc-compare: $$corner corner"; \
		$(COMPARE_INPUTS) COMPARE_CORNER=$$corner COMPARE_OUT=$(COMPARE_WORK) \
			$(COMPARE_OPENROAD) scripts/rc_compare.tcl > $(COMPARE_WORK)/rc_compare_$$corner.log || exit 1; \
	done
	$(PYTHON) scripts/rc_summary.py $(COMPARE_WORK)/stages_*.txt

# Capacitance and resistance per um from the extraction, against Steiner and routed lengths
rc-fit:
	mkdir -p $(COMPARE_WORK)
	$(COMPARE_INPUTS) COMPARE_PATHS=10 COMPARE_OUT=$(COMPARE_WORK) COMPARE_NETS=$(COMPARE_WORK)/steiner.txt \
		COMPARE_DEF=$(COMPARE_WORK)/routed.def $(COMPARE_OPENROAD) scripts/rc_compare.tcl > $(COMPARE_WORK)/rc_fit.log
	$(PYTHON) scripts/rc_fit.py --spef $(COMPARE_RESULTS)/eco/5_eco_input.spef --def $(COMPARE_WORK)/routed.def \
		--nets $(COMPARE_WORK)/steiner.txt

# Both scripts on the small layout, and on bad inputs that must stop them
COMPARE_CASES := tests/cases/rc
COMPARE_CASE_WORK := $(COMPARE_WORK)/cases
COMPARE_TINY = COMPARE_ODB=$(CHECKS_TINY)/balanced.odb COMPARE_SDC=$(CHECKS_CASES)/layout_tiny.sdc \
	COMPARE_SPEF=$(CHECKS_VIEWS)/layout_tiny.spef COMPARE_OUT=$(COMPARE_CASE_WORK) COMPARE_PATHS=50

# Arguments: case name, expected error or "none", command.
define compare_case
	@echo "rc-compare-bad-inputs: $(1)"
	@mkdir -p $(COMPARE_CASE_WORK)
	@if $(3) > $(COMPARE_CASE_WORK)/$(1).log 2>&1; then \
		if [ "$(2)" = none ]; then echo "PASS  $(1) passes"; \
		else echo "FAIL  $(1) passed, see $(COMPARE_CASE_WORK)/$(1).log"; exit 1; fi; \
	elif [ "$(2)" != none ] && grep -q "$(2)" $(COMPARE_CASE_WORK)/$(1).log; then \
		echo "PASS  $(1) fails as it must: $$(grep -m1 "$(2)" $(COMPARE_CASE_WORK)/$(1).log)"; \
	else \
		echo "FAIL  $(1) did not fail as expected, see $(COMPARE_CASE_WORK)/$(1).log"; exit 1; \
	fi
endef

rc-compare-bad-inputs: $(CHECKS_TINY)/floorplan_30.odb $(CHECKS_VIEWS)/bad/wrong_direction.lib
	$(call compare_case,clock_good,none,$(COMPARE_TINY) $(COMPARE_OPENROAD) scripts/clock_compare.tcl)
	$(call compare_case,clock_no_spef,COMPARE_SPEF is not set,$(COMPARE_TINY) COMPARE_SPEF= \
		$(COMPARE_OPENROAD) scripts/clock_compare.tcl)
	$(call compare_case,clock_wrong_name,define no clock core_clock,$(COMPARE_TINY) COMPARE_CLOCK=core_clock \
		$(COMPARE_OPENROAD) scripts/clock_compare.tcl)
	$(call compare_case,clock_layer_last,none,$(COMPARE_TINY) COMPARE_RC="flow/rc.tcl $(COMPARE_CASES)/clock_by_layer.tcl" \
		$(COMPARE_OPENROAD) scripts/clock_compare.tcl)
	$(call compare_case,clock_layer_first,must come last,$(COMPARE_TINY) \
		COMPARE_RC="$(COMPARE_CASES)/clock_by_layer.tcl flow/rc.tcl" $(COMPARE_OPENROAD) scripts/clock_compare.tcl)
	$(call compare_case,paths_good,none,$(COMPARE_TINY) $(COMPARE_OPENROAD) scripts/rc_compare.tcl)
	$(call compare_case,paths_no_spef,COMPARE_SPEF is not set,$(COMPARE_TINY) COMPARE_SPEF= \
		$(COMPARE_OPENROAD) scripts/rc_compare.tcl)
	$(call compare_case,summary_good,none,$(PYTHON) scripts/rc_summary.py $(COMPARE_CASE_WORK)/stages_slow_rc.txt)
	$(call compare_case,summary_unparsed,unparsed line,$(PYTHON) scripts/rc_summary.py $(COMPARE_CASES)/stages_unparsed.txt)
