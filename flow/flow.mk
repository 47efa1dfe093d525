# Cliffrose-MDE physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/mde/base
# The stages run one at a time on a 15-core machine, and three cores are left to the function checks beside them.
FLOW_THREADS := 12
# The detailed router's memory hardly followed its threads on glibc's allocator: 47.7 GB on 12 threads in run r08 and
# 47.8 GB on 10 in run r12, on a 48 GB machine, of which 19.2 GB were free chunks. It used 9 of its 10 threads' worth
# of CPU in every pass of r12, so its time is set by its work, and it runs on 14 threads.
ROUTE_THREADS := 14
# The router runs on jemalloc. With glibc's allocator, 19.2 GB of its 49.5 GB heap were free chunks at the end of
# r12's first pass, and the machine was swapping; malloc_trim gave 17 GB of them back at once. jemalloc returns freed
# pages to the system by itself.
ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(ROUTE_MALLOC)

$(ROUTE_MALLOC):
	@echo "The detailed router needs $(ROUTE_MALLOC), from Debian's package libjemalloc2"; exit 1

# Scan flops and the clock gate wrapper's cell are allowed, and DFFHQx4 is barred because it has no scan twin.
# The platform overwrites this list, so it must go on make's command line.
# The flow's stage targets have no order between them, so its make always runs one job at a time.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS_THREADS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	NUM_CORES=
ORFS = $(ORFS_THREADS)$(FLOW_THREADS)
FLOW_PYTHON = openroad -python -no_splash -exit

.PHONY: synth floorplan global-place place cts grt route final views views-check floorplan-check floorplan-check-bad

MDE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(MDE_FILES) constraints/mde_func.sdc constraints/mde_flow.sdc flow/config.mk flow/synth_canonicalize.tcl flow/synth_checks.tcl flow/checks.tcl
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(FLOW_WORK)/reports/asap7/mde/base/synth_stat.txt | tail -2

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl flow/floorplan_checks.tcl flow/checks.tcl
	$(FLOW_PYTHON) flow/floorplan.py outline $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan
	$(FLOW_PYTHON) flow/floorplan.py macros $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn
	$(FLOW_PYTHON) flow/floorplan.py pins $(FLOW_RESULTS)/2_4_floorplan_pdn.odb $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_PYTHON) flow/floorplan.py pin-order $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_WORK)/pin_order.csv
	$(ORFS) do-2_floorplan.sdc

global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

# Pins are placed with the floorplan, so the flow's own pin placement steps are left out.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/global_place_post.tcl flow/scan_stitch.tcl flow/scan_procs.tcl
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/place_checks.tcl flow/checks.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl flow/scan_order.tcl flow/scan_procs.tcl \
		flow/clock_macro_split.tcl flow/clock_split.tcl
	$(ORFS) do-cts

route: $(FLOW_RESULTS)/5_route.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Global routing is its own step, so that congestion and slack are judged before the detailed router starts.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/grt_pre.tcl flow/grt_post.tcl flow/clock_split.tcl
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb | $(ROUTE_MALLOC)
	$(ROUTE_ENV) $(ORFS_THREADS)$(ROUTE_THREADS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The final database is the routed ECO's, so the flow finishes in the variant eco.
include flow/eco.mk

final: $(ECO_RESULTS)/6_final.odb

# Clock pin slews of a stage's database at the flow's corners, a report for judging a tree before routing
# (make clock-slew CLOCK_SLEW_STAGE=5_1_grt for the global routes)
CLOCK_SLEW_STAGE ?= 4_cts
.PHONY: clock-slew
clock-slew:
	$(ORFS_THREADS)4 MDE_CLOCK_SLEW_STAGE=$(CLOCK_SLEW_STAGE) MDE_CLOCK_SLEW_LIMIT=60 \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$(CLOCK_SLEW_STAGE) run

# Hold buffers of a post-tree database by the class of endpoint they feed, read with the database's own .sdc
# (make hold-classes HOLD_ODB=build/flow/results/asap7/mde/base/4_cts.odb). HOLD_CONFIG names another design's
# settings and HOLD_WORK the folder for the log.
HOLD_ODB ?=
HOLD_CONFIG ?= $(CURDIR)/flow/config.mk
HOLD_WORK ?= $(FLOW_WORK)
.PHONY: hold-classes
hold-classes:
	@test -n "$(HOLD_ODB)" || { echo "hold-classes: give the database as HOLD_ODB=..."; exit 1; }
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(HOLD_CONFIG)) \
		WORK_HOME=$(abspath $(HOLD_WORK)) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=4 \
		MDE_HOLD_ODB=$(abspath $(HOLD_ODB)) RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes run

# Checks of the placed design against the floorplan and scan targets
# The check reads what the last run left and rebuilds nothing. A missing database fails it.
floorplan-check:
	$(FLOW_PYTHON) scripts/check_floorplan.py --settings flow/config.mk \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_3_place_gp.odb \
		--chains $(FLOW_WORK)/scan_chains.txt

# Show the check rejecting settings that break the targets
floorplan-check-bad:
	@if python3 scripts/check_floorplan.py --settings tests/cases/floorplan/bad_settings.mk; then \
		echo "check_floorplan accepted tests/cases/floorplan/bad_settings.mk"; exit 1; \
	else \
		echo "check_floorplan rejected tests/cases/floorplan/bad_settings.mk as it must"; \
	fi

# Hand-off views
# Each Liberty view is written in a session with one corner loaded, so that the fast view keeps the fast clock-to-output times.
# The views are written in a variant of their own, from the final database and parasitics and the final constraints
# without their driving cells: write_timing_model adds a port's driving cell to every arc from it, so the clock port's
# BUFx4 would make each clock-to-output longer and each hold check at the top easier than the block is.
# The mode constraints are written again by write_sdc from the final database, with the port budgets resolved against
# its clock tree, so that they need no sign-off script. The pin order is written again from the final database.
# The VIEWS_* settings let the test case write the views of gcd, which has no scan chains (VIEWS_SCAN_CHAINS empty).
VIEWS ?= build/views
VIEWS_CONFIG ?= $(CURDIR)/flow/config.mk
VIEWS_WORK ?= $(FLOW_WORK)
VIEWS_SOURCE ?= $(ECO_RESULTS)
VIEWS_DESIGN ?= mde_top
VIEWS_NICKNAME ?= mde
VIEWS_FUNC_SDC ?= constraints/mde_func.sdc
VIEWS_SHIFT_SDC ?= constraints/mde_shift.sdc
VIEWS_PIN_ORDER ?= flow/floorplan.py pin-order
VIEWS_SCAN_CHAINS ?= $(FLOW_WORK)/scan_chains.txt
VIEWS_RESULTS = $(VIEWS_WORK)/results/asap7/$(VIEWS_NICKNAME)/views
ORFS_VIEWS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_CONFIG) \
	WORK_HOME=$(abspath $(VIEWS_WORK)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ASAP7_USE_VT='$(ECO_USE_VT)' \
	FLOW_VARIANT=views \
	NUM_CORES=$(FLOW_THREADS)

views: $(VIEWS_SOURCE)/6_final.odb
	rm -rf $(VIEWS_RESULTS) $(VIEWS) $(VIEWS_CHECK_PENDING)
	mkdir -p $(VIEWS) $(VIEWS_RESULTS)
	ln -s $(abspath $(VIEWS_SOURCE))/6_final.odb $(VIEWS_RESULTS)/6_final.odb
	ln -s $(abspath $(VIEWS_SOURCE))/6_final.spef $(VIEWS_RESULTS)/6_final.spef
	grep -v '^set_driving_cell ' $(VIEWS_SOURCE)/6_final.sdc > $(VIEWS_RESULTS)/6_final.sdc
	$(ORFS_VIEWS) do-generate_abstract CORNERS=slow
	cp $(VIEWS_RESULTS)/$(VIEWS_DESIGN)_slow.lib $(VIEWS)/$(VIEWS_DESIGN)_slow.lib
	$(ORFS_VIEWS) do-generate_abstract CORNERS=fast
	cp $(VIEWS_RESULTS)/$(VIEWS_DESIGN)_fast.lib $(VIEWS)/$(VIEWS_DESIGN)_fast.lib
	cp $(VIEWS_RESULTS)/$(VIEWS_DESIGN).lef $(VIEWS)/$(VIEWS_DESIGN).lef
	$(ORFS_VIEWS) MDE_VIEWS_MODE=func MDE_VIEWS_SDC=$(abspath $(VIEWS_FUNC_SDC)) \
		MDE_VIEWS_SDC_OUT=$(abspath $(VIEWS))/$(VIEWS_DESIGN)_func.sdc \
		RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_func run
	$(ORFS_VIEWS) MDE_VIEWS_MODE=shift MDE_VIEWS_SDC=$(abspath $(VIEWS_SHIFT_SDC)) \
		MDE_VIEWS_SDC_OUT=$(abspath $(VIEWS))/$(VIEWS_DESIGN)_shift.sdc \
		RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_shift run
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/$(VIEWS_DESIGN).gds
	cp $(VIEWS_SOURCE)/6_final.v $(VIEWS)/$(VIEWS_DESIGN).v
	cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS)/$(VIEWS_DESIGN).spef
	$(FLOW_PYTHON) $(VIEWS_PIN_ORDER) $(VIEWS_SOURCE)/6_final.odb $(VIEWS)/$(VIEWS_DESIGN)_pin_order.csv
	$(if $(VIEWS_SCAN_CHAINS),cp $(VIEWS_SCAN_CHAINS) $(VIEWS)/$(VIEWS_DESIGN)_scan_chains.txt)
	@ls -l $(VIEWS)

# Views held to each other, to the outline and to the final database's port timing
# The check reads what the last views run left and rebuilds nothing. VIEWS_CHECK_FLAGS names other files to check.
VIEWS_SETTINGS ?= flow/config.mk
VIEWS_CHECK_WORK ?= build/checks/views
VIEWS_CHECK_PENDING ?= build/checks/views.pending
VIEWS_CHECK_FLAGS ?=
VIEWS_SLOW_LIBS = $(shell $(ORFS_VIEWS) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')

views-check:
	python3 scripts/check_views.py --design $(VIEWS_DESIGN) --views $(VIEWS) \
		--odb $(VIEWS_SOURCE)/6_final.odb --spef $(VIEWS_SOURCE)/6_final.spef --libraries $(VIEWS_SLOW_LIBS) \
		$(if $(VIEWS_SETTINGS),--settings $(VIEWS_SETTINGS)) --work $(VIEWS_CHECK_WORK) \
		--pending $(VIEWS_CHECK_PENDING) $(VIEWS_CHECK_FLAGS)

# Setup and hold slack at every budgeted port, at SS and at FF, for the integration notes
# (make port-slack PORT_SLACK_RUN=r24)
# The block is timed on the views' source with the views' func constraints, one corner a session.
PORT_SLACK_RUN ?=
PORT_SLACK_CSV ?= build/port_slack.csv
PORT_SLACK_RST ?= build/port_slack.rst
PORT_SLACK_WORK ?= build/port_slack
PORT_SLACK_FLAGS ?=
VIEWS_FAST_LIBS = $(shell $(ORFS_VIEWS) -s print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')

.PHONY: port-slack
port-slack:
	@test -n "$(PORT_SLACK_RUN)" || { echo "port-slack: name the run, for example PORT_SLACK_RUN=r24"; exit 1; }
	python3 scripts/port_slack.py --design $(VIEWS_DESIGN) --run $(PORT_SLACK_RUN) \
		--odb $(VIEWS_SOURCE)/6_final.odb --spef $(VIEWS_SOURCE)/6_final.spef --func-sdc $(VIEWS)/$(VIEWS_DESIGN)_func.sdc \
		--slow-libraries $(VIEWS_SLOW_LIBS) --fast-libraries $(VIEWS_FAST_LIBS) \
		--csv $(PORT_SLACK_CSV) --rst $(PORT_SLACK_RST) --work $(PORT_SLACK_WORK) \
		--pending $(PORT_SLACK_WORK)/port_slack.pending $(PORT_SLACK_FLAGS)

# Views and their check on ORFS's gcd
.PHONY: views-test
views-test:
	tests/cases/views/run_gcd.sh
