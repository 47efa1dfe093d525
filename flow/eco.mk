# Routed ECO stage

# The ECO writes 5_route.odb of its own flow variant, which the flow then finishes as usual.
ECO_CONFIG ?= $(CURDIR)/flow/config.mk
ECO_WORK ?= $(FLOW_WORK)
ECO_INPUT ?= $(FLOW_RESULTS)
ECO_RESULTS ?= $(ECO_WORK)/results/asap7/mde/eco

# Nets that the routed ECO routes again although its edits leave them alone (MDE_ECO_REROUTE_NETS in flow/eco.tcl).
# r13's ECO router stopped with DRT-1231 (a pin without access point) on pins of these nets, 40 minutes into a try
# each time: u_ctrl/lane_jobs_n[1]'s scan enable (scan_enable_4_85), then u_cost/round_now[26]'s data input and
# g_lane[2].u_lane/cache_q[74]'s scan input. The list is kept here, not in flow/config.mk, whose every change
# synthesizes the design again. Names go without '$', which the flow's shells expand.
ECO_REROUTE_NETS ?= scan_enable_4_85 u_cost/_02513_ g_lane[2].u_lane/_02341_

# Margins of the ECO's repair: slew in percent, setup and hold in ps (flow/eco.tcl gives the reasons), the buffer that
# it puts behind an unbuffered input port, and the lag (ps) above which it splits a clock net, 0 to leave the split
# out. They are kept here for the same reason as the net list above; the split's lag here overrides the one in
# flow/config.mk.
ECO_SLEW_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 25
ECO_HOLD_MARGIN ?= 15
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_CLOCK_SPLIT_LAG ?= 0
# Distance (um) along a row from a changed cell within which the ECO routes the signal nets of unchanged cells again
# (flow/eco.tcl gives the reason), 0 to leave them. It is left out: in run r18, 10 um beside 1,830 added cells took in
# 105,472 of the design's nets, and the router ran out of the machine's 48 GB in its first pass.
ECO_ROW_DISTANCE ?= 0
# Window (ps) of the ECO's sink balancing, 0 to leave it out. It is left out: in run r18 it added 897 buffers for a
# spread of 118 ps on the extracted tree, and took setup at SS from -6.2 to -13.9 ps and hold at FF from -3.2 to
# -13.8 ps (551 endpoints), which the repair then had to buffer. This setting overrides flow/config.mk's.
ECO_BALANCE_WINDOW ?= 0
ECO_SETTINGS = MDE_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) MDE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	MDE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) MDE_ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
	MDE_ECO_CLOCK_SPLIT_LAG=$(ECO_CLOCK_SPLIT_LAG) MDE_ECO_ROW_DISTANCE=$(ECO_ROW_DISTANCE) \
	MDE_ECO_BALANCE_WINDOW=$(ECO_BALANCE_WINDOW)

# Kind of ECO: swap changes only cells' threshold flavours on the routed database and routes nothing (flow/eco_swap.tcl),
# route adds and resizes cells and routes their nets again (flow/eco.tcl and flow/eco_route.tcl). The routed ECOs of
# runs r10 to r19 took up to 2 h 34 min, ran the machine out of memory and stopped on DRT-1231 in most tries, so the
# routing kind is kept for misses that swaps cannot reach.
ECO_MODE ?= swap
# Margins of the swaps, setup and hold in ps and slew in percent, judged on the flow's extraction of the routed
# database, the largest SLVT share (percent of the standard cells) that setup swaps may reach, the rounds of each kind
# of swap in a pass, and the passes, each timed afresh (the derivation is in the specification's timing closure section).
ECO_SWAP_SETUP_MARGIN ?= 5
ECO_SWAP_HOLD_MARGIN ?= 3
ECO_SWAP_SLEW_MARGIN ?= 3
ECO_SWAP_SLVT_LIMIT ?= 34
ECO_SWAP_ROUNDS ?= 4
ECO_SWAP_PASSES ?= 3
# Flavours of the ECO and of the final stages: RVT joins the flow's two, as the slower flavour for hold swaps.
# The first one named must stay the flow's first, which the platform takes for its fill and tap cells.
ECO_USE_VT ?= LVT SLVT RVT
ECO_SWAP_SETTINGS = MDE_ECO_SETUP_MARGIN=$(ECO_SWAP_SETUP_MARGIN) MDE_ECO_HOLD_MARGIN=$(ECO_SWAP_HOLD_MARGIN) \
	MDE_ECO_SLEW_MARGIN=$(ECO_SWAP_SLEW_MARGIN) MDE_ECO_SLVT_LIMIT=$(ECO_SWAP_SLVT_LIMIT) MDE_ECO_SWAP_ROUNDS=$(ECO_SWAP_ROUNDS) \
	MDE_ECO_SWAP_PASSES=$(ECO_SWAP_PASSES)

ORFS_ECO = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO_CONFIG) \
	WORK_HOME=$(abspath $(ECO_WORK)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ASAP7_USE_VT='$(ECO_USE_VT)' \
	FLOW_VARIANT=eco \
	NUM_CORES=

.PHONY: eco do-eco do-eco-route do-eco-finish eco-test eco-swap-test

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_INPUT)/5_route.sdc: $(ECO_INPUT)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_INPUT)/5_route.odb $(ECO_INPUT)/5_route.sdc flow/eco_extract.tcl flow/eco.tcl \
		flow/eco_route.tcl flow/eco_swap.tcl flow/eco_procs.tcl | $(ROUTE_MALLOC)
	$(MAKE) --no-print-directory do-eco

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory do-eco-finish

# Extraction takes a session of its own, because it rewrites the wires and the router then finds broken nets (DRT-0206).
# The ECO session runs on the router's allocator, since detailed routing sets its memory, and on fewer threads than
# the flow's router, because it holds the timer and both corners' extraction beside it. In run r19 the session on 14
# threads was killed by the kernel at 49.0 GB, 20% into the first pass over 5,533 nets, with the router reporting
# 44.8 GB; the flow's own detailed routing of r19 on 14 threads peaked at 48.8 GB.
ECO_ROUTE_THREADS ?= 8
# A try whose router stops with DRT-1231 writes the pins' nets to 5_eco_retry_nets.txt and fails; the ECO then starts
# again in a new session, at most three tries in all, and each try routes the nets of the file again from the start.
# In run r15 the first two tries stopped in the router's third pass, the first to rip up every net of a region, on
# pins of nets that the ECO had not touched, 40 minutes in each time. After the last stopped try, one more routes
# every signal net again from its guides (MDE_ECO_REROUTE_ALL), which takes about as long as the flow's own detailed
# routing; ECO_REROUTE_ALL_LAST=0 leaves it out.
ECO_TRIES ?= 3
ECO_REROUTE_ALL_LAST ?= 1
ECO_RETRY_NETS = $(abspath $(ECO_RESULTS))/5_eco_retry_nets.txt

# One try: the ECO's own session, then the router's session on its database
ECO_SESSIONS = $(ORFS_ECO)$(FLOW_THREADS) MDE_ECO_INPUT=$(abspath $(ECO_INPUT)) \
	  MDE_ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)' MDE_ECO_RETRY_NETS=$(ECO_RETRY_NETS) $(ECO_SETTINGS) $(1) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run && \
	$(ROUTE_ENV) $(ORFS_ECO)$(ECO_ROUTE_THREADS) \
	  MDE_ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)' MDE_ECO_RETRY_NETS=$(ECO_RETRY_NETS) $(ECO_SETTINGS) $(1) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route run

do-eco:
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_eco_input.spef $(ECO_RETRY_NETS) \
		$(ECO_RESULTS)/5_eco_placed.odb $(ECO_RESULTS)/5_eco_placed.sdc
	$(ORFS_ECO)$(FLOW_THREADS) MDE_ECO_INPUT=$(abspath $(ECO_INPUT)) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract run
	@case "$(ECO_MODE)" in swap|route) ;; *) echo "ECO_MODE must be swap or route, not $(ECO_MODE)"; exit 1;; esac
	$(if $(filter swap,$(ECO_MODE)),$(ORFS_ECO)$(FLOW_THREADS) MDE_ECO_INPUT=$(abspath $(ECO_INPUT)) $(ECO_SWAP_SETTINGS) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_eco_swap run,@$(MAKE) --no-print-directory do-eco-route)

do-eco-route:
	@for try in $$(seq $(ECO_TRIES)); do \
	  lines=$$(cat $(ECO_RETRY_NETS) 2>/dev/null | wc -l); \
	  echo "ECO try $$try of $(ECO_TRIES)"; \
	  if $(call ECO_SESSIONS,); then exit 0; fi; \
	  if [ $$(cat $(ECO_RETRY_NETS) 2>/dev/null | wc -l) -le $$lines ]; then echo "ECO stopped"; exit 1; fi; \
	  echo "ECO try $$try stopped with DRT-1231; nets to route again:"; cat $(ECO_RETRY_NETS); \
	done; echo "ECO stopped after $(ECO_TRIES) tries"; \
	if [ "$(ECO_REROUTE_ALL_LAST)" != 1 ]; then exit 1; fi; \
	echo "ECO last try, every signal net routed again from its guides"; \
	$(call ECO_SESSIONS,MDE_ECO_REROUTE_ALL=1)

do-eco-finish:
	$(ORFS_ECO)$(FLOW_THREADS) do-finish do-gds

# ECO tests on ORFS's gcd with a tight clock
eco-test:
	tests/cases/eco/run_gcd.sh

eco-swap-test:
	tests/cases/eco/run_gcd_swap.sh
