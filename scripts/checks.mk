# Project checks

CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad -no_splash -exit -threads 4
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS_WORK := build/checks
CHECKS_RESULTS ?= build/flow/results/asap7/mde/base
CHECKS_FINAL ?= build/flow/results/asap7/mde/eco
CHECKS_CASES := tests/cases/checks
CHECKS_CASE_WORK := $(CHECKS_WORK)/cases

.PHONY: checks check-four-state check-scan-shift check-layout check-bad-inputs check-summary check-loop

# Control outputs after reset, on the synthesized netlist
CHECKS_SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

check-four-state:
	$(CHECKS_PYTHON) scripts/checks/four_state.py --netlist $(CHECKS_SYNTH_NETLIST) \
		--work $(CHECKS_WORK)/four_state --pending $(CHECKS_WORK)/four_state.pending

# Shift through every chain of the stitched design
# Give CHECKS_SCAN_ODB to simulate the netlist of a database instead of the flow's final netlist.
CHECKS_SCAN_NETLIST ?= $(CHECKS_FINAL)/6_final.v
CHECKS_SCAN_ODB ?=
CHECKS_SCAN_CHAINS ?= build/flow/scan_chains.txt
CHECKS_SCAN_DESIGN = $(if $(CHECKS_SCAN_ODB),--odb $(CHECKS_SCAN_ODB),--netlist $(CHECKS_SCAN_NETLIST))

check-scan-shift:
	$(CHECKS_PYTHON) scripts/checks/scan_shift.py $(CHECKS_SCAN_DESIGN) --chains $(CHECKS_SCAN_CHAINS) \
		--work $(CHECKS_WORK)/scan_shift --pending $(CHECKS_WORK)/scan_shift.pending

# Every testbench run with the intra loop stall check bound into the RTL
# The check reads the sequencer's internal nets, which the sign-off bench
# and its mutant netlists do not have, so it runs in a build of its own.
check-loop:
	$(CHECKS_PYTHON) scripts/checks/bench_case.py --work $(CHECKS_WORK)/loop --pending $(CHECKS_WORK)/loop.pending

# Utilization of the floorplan, then skew, insertion delay and SLVT share of the clock tree
# ASAP7 has one set of RC rules, so the flow's single SPEF serves both corners.
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_LAYOUT_ODB ?= $(CHECKS_FINAL)/6_final.odb
CHECKS_LAYOUT_SDC ?= constraints/mde_func.sdc
CHECKS_SPEF_SLOW ?= $(wildcard $(CHECKS_FINAL)/6_final.spef)
CHECKS_SPEF_FAST ?= $(CHECKS_SPEF_SLOW)

check-layout:
	@status=0; \
	LAYOUT_STAGE=floorplan LAYOUT_ODB=$(CHECKS_FLOORPLAN_ODB) LAYOUT_SDC=$(CHECKS_LAYOUT_SDC) \
		LAYOUT_PENDING=$(CHECKS_WORK)/layout_floorplan.pending \
		$(CHECKS_OPENROAD) scripts/checks/layout_figures.tcl || status=1; \
	LAYOUT_STAGE=tree LAYOUT_ODB=$(CHECKS_LAYOUT_ODB) LAYOUT_SDC=$(CHECKS_LAYOUT_SDC) \
		LAYOUT_SPEF_SLOW=$(CHECKS_SPEF_SLOW) LAYOUT_SPEF_FAST=$(CHECKS_SPEF_FAST) \
		LAYOUT_PENDING=$(CHECKS_WORK)/layout_tree.pending \
		$(CHECKS_OPENROAD) scripts/checks/layout_figures.tcl || status=1; \
	exit $$status

# Small layouts for the layout cases
CHECKS_TINY := $(CHECKS_CASE_WORK)/layout

$(CHECKS_TINY)/floorplan_30.odb: $(CHECKS_CASES)/layout_tiny.v $(CHECKS_CASES)/layout_tiny.tcl
	mkdir -p $(CHECKS_TINY)
	TINY_OUT=$(CHECKS_TINY) TINY_UTILIZATION=54 $(CHECKS_OPENROAD) $(CHECKS_CASES)/layout_tiny.tcl > $(CHECKS_TINY)/build_54.log
	TINY_OUT=$(CHECKS_TINY) TINY_UTILIZATION=30 $(CHECKS_OPENROAD) $(CHECKS_CASES)/layout_tiny.tcl > $(CHECKS_TINY)/build_30.log

# Views of the small layout, and bad copies of them, for the views cases
# The libraries are the block's own, the small layout's cells and SRAM among them.
CHECKS_VIEWS := $(CHECKS_CASE_WORK)/views
CHECKS_VIEWS_CASES := tests/cases/views
CHECKS_LIBRARIES = $(shell $(MAKE) -s -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
checks_tiny_views = TINY_VIEWS=$(CHECKS_VIEWS) TINY_VIEWS_STEP=$(1) TINY_VIEWS_CORNER=$(2) \
	TINY_VIEWS_LIBRARIES='$(call CHECKS_LIBRARIES,$(3))' TINY_VIEWS_ODB=$(CHECKS_TINY)/balanced.odb \
	$(CHECKS_OPENROAD) $(CHECKS_VIEWS_CASES)/tiny_views.tcl > $(CHECKS_VIEWS)/$(1)_$(2).log

$(CHECKS_VIEWS)/bad/wrong_direction.lib: $(CHECKS_TINY)/floorplan_30.odb $(CHECKS_VIEWS_CASES)/tiny_views.tcl \
		$(CHECKS_VIEWS_CASES)/tiny_func.sdc $(CHECKS_VIEWS_CASES)/bad_views.py flow/floorplan.py
	rm -rf $(CHECKS_VIEWS)
	mkdir -p $(CHECKS_VIEWS)
	$(call checks_tiny_views,layout,slow,SLOW)
	$(call checks_tiny_views,model,slow,SLOW)
	$(call checks_tiny_views,model,fast,FAST)
	$(FLOW_PYTHON) flow/floorplan.py pin-table $(CHECKS_TINY)/balanced.odb $(CHECKS_VIEWS)/layout_tiny_pin_order.csv
	$(CHECKS_PYTHON) $(CHECKS_VIEWS_CASES)/bad_views.py layout_tiny $(CHECKS_VIEWS) $(CHECKS_VIEWS)/bad

# Arguments: case name, files given in place of the good views'.
checks_views_case = $(CHECKS_PYTHON) scripts/check_views.py --design layout_tiny --views $(CHECKS_VIEWS) \
	--odb $(CHECKS_TINY)/balanced.odb --spef $(CHECKS_VIEWS)/layout_tiny.spef --libraries $(call CHECKS_LIBRARIES,SLOW) \
	--work $(CHECKS_CASE_WORK)/$(1) --pending $(CHECKS_CASE_WORK)/$(1).pending $(2)

# Arguments: case name, functional constraints.
checks_port_slack_case = $(CHECKS_PYTHON) scripts/port_slack.py --design layout_tiny --run $(1) \
	--odb $(CHECKS_TINY)/balanced.odb --spef $(CHECKS_VIEWS)/layout_tiny.spef --func-sdc $(2) \
	--slow-libraries $(call CHECKS_LIBRARIES,SLOW) --fast-libraries $(call CHECKS_LIBRARIES,FAST) \
	--csv $(CHECKS_CASE_WORK)/$(1).csv --rst $(CHECKS_CASE_WORK)/$(1).rst \
	--work $(CHECKS_CASE_WORK)/$(1) --pending $(CHECKS_CASE_WORK)/$(1).pending

# Run a check on a test case and find the expected miss, or none, in its pending rows
# Arguments: case name, expected miss or "none", command that writes the case's pending file.
define checks_case
	@echo "check-bad-inputs: $(1)"
	@mkdir -p $(CHECKS_CASE_WORK)
	@if $(3) > $(CHECKS_CASE_WORK)/$(1).log 2>&1; then \
		if [ "$(2)" = none ]; then echo "PASS  $(1) passes"; \
		else echo "FAIL  $(1) passed, see $(CHECKS_CASE_WORK)/$(1).log"; exit 1; fi; \
	elif [ "$(2)" != none ] && grep -q "$(2)" $(CHECKS_CASE_WORK)/$(1).pending; then \
		echo "PASS  $(1) fails as it must: $$(grep -m1 "$(2)" $(CHECKS_CASE_WORK)/$(1).pending)"; \
	else \
		echo "FAIL  $(1) did not fail as expected, see $(CHECKS_CASE_WORK)/$(1).log"; exit 1; \
	fi
endef

# Arguments: case name, small layout, stage.
checks_layout_case = LAYOUT_STAGE=$(3) LAYOUT_ODB=$(CHECKS_TINY)/$(2).odb LAYOUT_SDC=$(CHECKS_CASES)/layout_tiny.sdc \
	LAYOUT_PENDING=$(CHECKS_CASE_WORK)/$(1).pending $(CHECKS_OPENROAD) scripts/checks/layout_figures.tcl

# Arguments: case name, "open" to add a cell after the supplies are connected
checks_supply_case = SUPPLY_CASE=$(2) SUPPLY_ODB=$(CHECKS_TINY)/balanced.odb \
	SUPPLY_PENDING=$(CHECKS_CASE_WORK)/$(1).pending $(CHECKS_OPENROAD) $(CHECKS_CASES)/supply_tiny.tcl

# Arguments: case name, chain file
checks_order_case = SCAN_ORDER_CHAINS=$(CHECKS_CASES)/$(2) SCAN_ORDER_WORK=$(CHECKS_CASE_WORK)/$(1) \
	SCAN_ORDER_PENDING=$(CHECKS_CASE_WORK)/$(1).pending $(CHECKS_OPENROAD) $(CHECKS_CASES)/scan_order_tiny.tcl

# Each script on its bad input, with a good twin that must pass
check-bad-inputs: $(CHECKS_TINY)/floorplan_30.odb $(CHECKS_VIEWS)/bad/wrong_direction.lib rc-compare-bad-inputs
	$(call checks_case,four_state_unreset,cfg_out unknown,$(CHECKS_PYTHON) scripts/checks/four_state.py \
		--netlist $(CHECKS_CASES)/four_state_unreset.v --work $(CHECKS_CASE_WORK)/four_state_unreset \
		--pending $(CHECKS_CASE_WORK)/four_state_unreset.pending)
	$(call checks_case,scan_stitched,none,$(CHECKS_PYTHON) scripts/checks/scan_shift.py \
		--netlist $(CHECKS_CASES)/scan_stitched.v --chains $(CHECKS_CASES)/scan_stitched_chains.txt \
		--work $(CHECKS_CASE_WORK)/scan_stitched --pending $(CHECKS_CASE_WORK)/scan_stitched.pending)
	$(call checks_case,scan_broken,chain 3 broken at flop 3,$(CHECKS_PYTHON) scripts/checks/scan_shift.py \
		--netlist $(CHECKS_CASES)/scan_broken.v --chains $(CHECKS_CASES)/scan_stitched_chains.txt \
		--work $(CHECKS_CASE_WORK)/scan_broken --pending $(CHECKS_CASE_WORK)/scan_broken.pending)
	$(call checks_case,scan_order_tiny,none,$(call checks_order_case,scan_order_tiny,scan_stitched_chains.txt))
	$(call checks_case,scan_order_shift,none,$(CHECKS_PYTHON) scripts/checks/scan_shift.py \
		--netlist $(CHECKS_CASE_WORK)/scan_order_tiny/scan_order_tiny.v --chains $(CHECKS_CASE_WORK)/scan_order_tiny/scan_chains.txt \
		--work $(CHECKS_CASE_WORK)/scan_order_shift --pending $(CHECKS_CASE_WORK)/scan_order_shift.pending)
	$(call checks_case,scan_order_missing,FLW-0946,$(call checks_order_case,scan_order_missing,scan_order_missing.txt))
	$(call checks_case,scan_order_mixed,FLW-0947,$(call checks_order_case,scan_order_mixed,scan_order_mixed.txt))
	$(call checks_case,supply_connected,none,$(call checks_supply_case,supply_connected,connected))
	$(call checks_case,supply_open,FLW-0908,$(call checks_supply_case,supply_open,open))
	$(call checks_case,layout_floorplan_54,none,$(call checks_layout_case,layout_floorplan_54,floorplan_54,floorplan))
	$(call checks_case,layout_floorplan_30,floorplan utilization,$(call checks_layout_case,layout_floorplan_30,floorplan_30,floorplan))
	$(call checks_case,layout_balanced,none,$(call checks_layout_case,layout_balanced,balanced,tree))
	$(call checks_case,layout_skewed,core_clk skew,$(call checks_layout_case,layout_skewed,skewed,tree))
	$(call checks_case,layout_slvt,SLVT share,$(call checks_layout_case,layout_slvt,slvt,tree))
	$(call checks_case,layout_no_tree,no clock tree,$(call checks_layout_case,layout_no_tree,no_tree,tree))
	$(call checks_case,views_good,none,$(call checks_views_case,views_good,))
	$(call checks_case,views_pin_dropped,missing from the pin order,$(call checks_views_case,views_pin_dropped,--pin-order $(CHECKS_VIEWS)/bad/pin_dropped.csv))
	$(call checks_case,views_wrong_size,LEF size,$(call checks_views_case,views_wrong_size,--lef $(CHECKS_VIEWS)/bad/wrong_size.lef))
	$(call checks_case,views_wrong_direction,an output in the SS Liberty,$(call checks_views_case,views_wrong_direction,--liberty $(CHECKS_VIEWS)/bad/wrong_direction.lib))
	$(call checks_case,views_fast_model,setup slack,$(call checks_views_case,views_fast_model,--liberty $(CHECKS_VIEWS)/layout_tiny_fast.lib))
	$(call checks_case,port_slack_good,none,$(call checks_port_slack_case,port_slack_good,$(CHECKS_VIEWS)/layout_tiny_func.sdc))
	$(call checks_case,port_slack_no_path,gate_enable has no setup path,$(call checks_port_slack_case,port_slack_no_path,$(CHECKS_VIEWS_CASES)/tiny_port_no_path.sdc))
	$(call checks_case,port_slack_unparsed,port delay without a port list,$(call checks_port_slack_case,port_slack_unparsed,$(CHECKS_VIEWS_CASES)/tiny_port_unparsed.sdc))
	$(call checks_case,loop_hold,loop check: lanes held,$(CHECKS_PYTHON) scripts/checks/bench_case.py \
		--patch $(CHECKS_CASES)/loop_hold.patch --test clipping --work $(CHECKS_CASE_WORK)/loop_hold \
		--pending $(CHECKS_CASE_WORK)/loop_hold.pending)
	$(call checks_case,ring_release,cfg_out is,$(CHECKS_PYTHON) scripts/checks/bench_case.py \
		--patch $(CHECKS_CASES)/ring_release.patch --test ring_reset --bench --work $(CHECKS_CASE_WORK)/ring_release \
		--pending $(CHECKS_CASE_WORK)/ring_release.pending)
	$(call checks_case,core_release,at edge 3 after core reset,$(CHECKS_PYTHON) scripts/checks/bench_case.py \
		--patch $(CHECKS_CASES)/core_release.patch --test core_reset --bench --work $(CHECKS_CASE_WORK)/core_release \
		--pending $(CHECKS_CASE_WORK)/core_release.pending)
	$(call checks_case,out_free_reset,full output FIFO,$(CHECKS_PYTHON) scripts/checks/bench_case.py \
		--patch $(CHECKS_CASES)/out_free_reset.patch --test backpressure --bench --work $(CHECKS_CASE_WORK)/out_free_reset \
		--pending $(CHECKS_CASE_WORK)/out_free_reset.pending)

# Misses of the last runs, as rows for signoff/pending
check-summary:
	@for name in four_state scan_shift layout_floorplan layout_tree views; do \
		if [ -f $(CHECKS_WORK)/$$name.pending ]; then \
			cat $(CHECKS_WORK)/$$name.pending; \
		else \
			case $$name in \
				layout_floorplan) echo "layout_figures  floorplan figures not run";; \
				layout_tree) echo "layout_figures  clock tree figures not run";; \
				*) echo "$$name  not run";; \
			esac; \
		fi; \
	done > $(CHECKS_WORK)/pending.txt
	@echo "check-summary: $$(wc -l < $(CHECKS_WORK)/pending.txt) misses written to $(CHECKS_WORK)/pending.txt"
	@cat $(CHECKS_WORK)/pending.txt

# Every check, then the summary
checks:
	@mkdir -p $(CHECKS_WORK)
	@rm -f $(CHECKS_WORK)/four_state.pending $(CHECKS_WORK)/scan_shift.pending \
		$(CHECKS_WORK)/layout_floorplan.pending $(CHECKS_WORK)/layout_tree.pending
	-@$(CHECKS_MAKE) check-four-state
	-@$(CHECKS_MAKE) check-scan-shift
	-@$(CHECKS_MAKE) check-layout
	@$(CHECKS_MAKE) check-summary
	@test ! -s $(CHECKS_WORK)/pending.txt
