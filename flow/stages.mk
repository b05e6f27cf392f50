# stage runner
STAGE = STAGE_DIR=$(BUILD)/stages bash $(ROOT)/flow/stage.sh
STAMPS = $(BUILD)/stages

# the partition lists only its own scripts, to keep it built when a top script changes
CHAN_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,abstract.tcl cell_counts.py chan_floorplan.tcl \
	chan_pdn.tcl chan_pins.tcl global_connect.tcl grt_layers.tcl mode_hold.tcl port_cone.tcl post_cts.tcl rc.tcl \
	scan_stitch.tcl scan_swap.tcl)
# ECO scripts and partition inputs; each ECO's constraints and margins are on its command
# line, which the stamp holds
ECO_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,eco.tcl eco_skew.tcl port_cone.tcl) $(ROOT)/flow/eco_check.sh $(ROOT)/flow/skew_schedule.csv
# the top's ECO stages read its own ECO steps too, and stages.mk, which holds the recipe of
# top-eco-final, so that a change of either leaves the partition built
TOP_ECO_HOOK = $(ROOT)/flow/scripts/eco_top.tcl
TOP_ECO_SCRIPTS = $(ECO_SCRIPTS) $(TOP_ECO_HOOK) $(ROOT)/flow/stages.mk
CHAN_INPUTS = $(ROOT)/rtl/common $(ROOT)/rtl/chan $(ROOT)/constraints/cre_chan.func.sdc \
	$(ROOT)/constraints/cre_chan.shift.sdc $(ROOT)/flow/cre_chan $(CHAN_SCRIPTS) $(ROOT)/flow/Makefile
# the top lists the scripts that its stages read, so that an ECO script change keeps it built
TOP_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/,cell_counts.py clock_groups.tcl clock_report.tcl \
	gate_split.tcl global_connect.tcl grt_layers.tcl grt_restore.tcl mode_hold.tcl partition_balance.tcl port_cone.tcl \
	partition_feed.tcl post_cts.tcl rc.tcl report_timing.tcl scan_stitch.tcl scan_swap.tcl \
	skew_schedule.tcl top_drain_region.tcl top_drain_release.tcl top_floorplan.tcl top_keepouts.tcl \
	top_macros.tcl top_pdn.tcl top_pins.tcl top_post_cts.tcl top_grt.tcl top_pre_cts.tcl top_trunk.tcl \
	top_trunk_balance.tcl)
# top inputs
TOP_INPUTS = $(ROOT)/rtl/common $(ROOT)/rtl/top $(ROOT)/constraints/cre_top.func.sdc \
	$(ROOT)/constraints/cre_top.shift.sdc $(ROOT)/flow/cre_top $(TOP_SCRIPTS) $(ROOT)/flow/Makefile \
	$(ROOT)/flow/skew_schedule.csv
# ECO repair constraints
# the partition's repair goes round shift and func twice, then shift once more: run 41's
# last shift passes took func setup on u_xfifo's read data from +3.6 ps on estimates to
# -24.3 ps at sign-off, and a last func pass left shift hold at FF -5.9 ps on estimates;
# on run 41's routed partition this order ends at func setup +20.1 ps, shift hold +6.0 ps
# at FF and +15.5 ps at SS on estimates, the func passes with a setup margin of 20 ps
CHAN_ECO_SDCS = $(addprefix $(ROOT)/constraints/,cre_chan.shift.sdc:SS cre_chan.shift.sdc:FF cre_chan.func.sdc \
	cre_chan.shift.sdc:SS cre_chan.shift.sdc:FF cre_chan.func.sdc cre_chan.shift.sdc:FF cre_chan.shift.sdc:SS)
CHAN_ECO_SETUP_MARGIN = 20
# the top's repair keeps 10 ps of setup and hold margin: run 41's first top ECO (no setup
# margin) left func setup -1.5 ps on u_drain's log_avail at sign-off; a hold margin of 15 ps
# took 1,540 hold buffers against 543 at 10 ps, and the routed result then broke the clock
# slew limit on a ring_clk leaf and the slew limit on 25 pins
TOP_ECO_SDCS = $(ROOT)/constraints/cre_top.func.sdc $(ROOT)/constraints/cre_top.shift.sdc
TOP_ECO_SETUP_MARGIN = 10
TOP_ECO_HOLD_MARGIN = 10

# build stages, with fixed thread counts so that a run repeats
# stages that run side by side add up to 15 threads at most: chan-route (10) and top-build
# (5), chan-eco (10) and top-route (5), chan-eco-fix or chan-signoff (4 each) beside top-route,
# top-eco or top-eco-fix (11), top-signoff (8) with chan-signoff and checks (2); the
# partition's ECO gets the larger share since the top's ECO waits for both and it is the
# longer of the two (run 41: 1 h 37 min at 5 threads against 32 min at 10)
.PHONY: all-levels stage-chan-build stage-chan-route stage-chan-eco stage-chan-eco-fix stage-top-build \
	stage-top-route stage-top-eco stage-top-eco-fix
all-levels: stage-chan-eco-fix stage-top-eco-fix

# partition stages
stage-chan-build:
	$(STAGE) chan-build --clean $(CHAN) $(CHAN_INPUTS) -- $(sub) chan-place-steps NUM_CORES=12

stage-chan-route: stage-chan-build
	$(STAGE) chan-route --clean $(CHAN_ROUTE_VIEWS) $(STAMPS)/chan-build.done $(CHAN_INPUTS) -- \
	  $(sub) chan-route-steps NUM_CORES=10

stage-chan-eco: stage-chan-route
	$(STAGE) chan-eco --clean $(CHAN)/eco $(STAMPS)/chan-route.done $(CHAN_INPUTS) $(ECO_SCRIPTS) -- \
	  $(sub) chan-eco NUM_CORES=10 ECO_SDCS="$(CHAN_ECO_SDCS)" ECO_SETUP_MARGIN=$(CHAN_ECO_SETUP_MARGIN)

# further rounds while markers remain
stage-chan-eco-fix: stage-chan-eco
	$(STAGE) chan-eco-fix $(STAMPS)/chan-eco.done $(ECO_FIX_SCRIPTS) -- \
	  $(sub) chan-eco-fix NUM_CORES=4 ECO_SDCS="$(CHAN_ECO_SDCS)"

# top stages
stage-top-build: stage-chan-build
	$(STAGE) top-build --clean $(TOP) $(STAMPS)/chan-build.done $(TOP_INPUTS) -- \
	  $(sub) top-place-steps NUM_CORES=5 CHAN_VIEWS=$(CHAN_GRT_VIEWS)

stage-top-route: stage-top-build stage-chan-route
	$(STAGE) top-route $(STAMPS)/top-build.done $(STAMPS)/chan-route.done $(TOP_INPUTS) -- \
	  $(sub) top-route-steps NUM_CORES=5 CHAN_VIEWS=$(CHAN_ROUTE_VIEWS)

# the top's ECO times the partition by its views after the partition's ECO; a fix round
# moves only wires there, and the top's sign-off reads the final views
stage-top-eco: stage-top-route stage-chan-eco
	$(STAGE) top-eco --clean $(TOP)/eco $(STAMPS)/top-route.done $(STAMPS)/chan-eco.done $(TOP_INPUTS) $(TOP_ECO_SCRIPTS) -- \
	  $(sub) top-eco NUM_CORES=11 ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_SDCS="$(TOP_ECO_SDCS)" ECO_HOOK=$(TOP_ECO_HOOK)

stage-top-eco-fix: stage-top-eco
	$(STAGE) top-eco-fix $(STAMPS)/top-eco.done $(ECO_FIX_SCRIPTS) $(TOP_ECO_HOOK) -- \
	  $(sub) top-eco-fix NUM_CORES=11 ECO_SDCS="$(TOP_ECO_SDCS)" ECO_HOOK=$(TOP_ECO_HOOK)

# further route rounds on an ECO's best database, each routing again the nets of the markers
# that sign-off counts, with the signal nets within ECO_FIX_WINDOW um of them; a window of
# 0.5 um moved 188 long nets in run 35 and left more markers along their new paths
ECO_FIX_SCRIPTS = $(ROOT)/flow/eco_fix.sh $(ROOT)/flow/scripts/eco_nearby.tcl
ECO_FIX_ROUNDS ?= 3
ECO_FIX_WINDOW ?= 0
eco_fix_run = bash $(ROOT)/flow/eco_fix.sh $(1) $(2) $(ECO_FIX_ROUNDS) \
	'$(call openroad,$(ROOT)/flow/scripts/eco_nearby.tcl,$(1),ECO_NEARBY_WINDOW=$(ECO_FIX_WINDOW))' \
	'$(call eco_session,$(1),route,$(eco_last_sdc))' '$(call eco_session,$(1),finish,$(eco_last_sdc))'
.PHONY: chan-eco-fix top-eco-fix
chan-eco-fix:
	$(call orfs,cre_chan,$(CHAN)) vars
	$(call eco_fix_run,$(CHAN),cre_chan) 2>&1 | tee $(CHAN)/eco/logs/eco_fix.log
	if [ -e $(CHAN)/eco/results/fix_finished ]; then \
	  $(call orfs,cre_chan,$(CHAN)/eco) do-gds && $(call take_eco_results,$(CHAN)) && \
	  $(MAKE) -f $(ROOT)/flow/Makefile chan-abstract; fi

top-eco-fix:
	$(call orfs,cre_top,$(TOP)) vars
	$(call eco_fix_run,$(TOP),cre_top) 2>&1 | tee $(TOP)/eco/logs/eco_fix.log
	if [ -e $(TOP)/eco/results/fix_finished ]; then \
	  $(call orfs,cre_top,$(TOP)/eco) do-gds && $(call take_eco_results,$(TOP)); fi

# a last timing round on the top's routed ECO database, which repairs against the routed
# parasitics of every net that it does not change, since each top ECO on estimates left a
# few misses at sign-off (run 41: setup -1.5 ps and hold -5.5 ps at FF with margins of 0
# and 10 ps; setup -12.9 ps and hold -4.3 ps with 10 and 15 ps); its margins are 5 ps,
# since the nets that it keeps read as routed
TOP_FINAL_SETUP_MARGIN = 5
TOP_FINAL_HOLD_MARGIN = 5
.PHONY: stage-top-eco-final top-eco-final
stage-top-eco-final: stage-top-eco-fix
	$(STAGE) top-eco-final --clean $(TOP)/eco_base $(STAMPS)/top-eco-fix.done $(TOP_ECO_SCRIPTS) -- \
	  $(sub) top-eco-final NUM_CORES=11 ECO_HOLD_MARGIN=$(TOP_FINAL_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_FINAL_SETUP_MARGIN) \
	    ECO_SDCS="$(TOP_ECO_SDCS)" ECO_HOOK=$(TOP_ECO_HOOK)
# the ECO sessions read the routed ECO database in place of the routed database before the ECOs
top-eco-final:
	$(call orfs,cre_top,$(TOP)) vars
	rm -rf $(TOP)/eco_base
	mkdir -p $(TOP)/eco_base
	for suffix in odb spef sdc; do cp $(TOP)/results/6_final.$$suffix $(TOP)/eco_base/6_final_eco.$$suffix; done
	rm -rf $(TOP)/eco
	mkdir -p $(TOP)/eco/logs
	$(subst ECO_INPUT=$(TOP)/results/6_final_pre_eco,ECO_INPUT=$(TOP)/eco_base/6_final_eco,$(call eco_run,$(TOP),cre_top)) \
	  2>&1 | tee $(TOP)/eco/logs/eco.log
	$(call orfs,cre_top,$(TOP)/eco) do-gds
	$(call take_eco_results,$(TOP))

# names that the timer and the netlist writer cannot take, renamed on the final top
.PHONY: stage-top-names top-names
stage-top-names: stage-top-eco-final stage-chan-eco-fix
	$(STAGE) top-names $(STAMPS)/top-eco-final.done $(STAMPS)/chan-eco-fix.done $(ROOT)/flow/scripts/port_names.tcl -- \
	  $(sub) top-names

# the top's GDS again with the partition's final GDS, then the names
top-names:
	$(call orfs,cre_top,$(TOP)/eco) do-gds
	cp $(TOP)/eco/results/6_final.gds $(TOP)/results/
	cd $(FLOW_HOME) && . $(TOP)/objects/vars.sh && NAMES_DIR=$(TOP)/results \
	  openroad -threads 4 -no_init -no_splash -exit $(ROOT)/flow/scripts/port_names.tcl 2>&1 | tee $(TOP)/logs/6_names.log

# sign-off and project checks
SIGNOFF_INPUTS = $(ROOT)/signoff $(ROOT)/designs $(ROOT)/rtl $(ROOT)/tb $(ROOT)/tests $(ROOT)/constraints
.PHONY: signoff-stages stage-chan-signoff stage-top-signoff stage-checks stage-handoff
signoff-stages: stage-handoff

# hand-off after sign-off and checks
stage-handoff: stage-chan-signoff stage-top-signoff stage-checks
	$(STAGE) handoff $(STAMPS)/chan-signoff.done $(STAMPS)/top-signoff.done $(STAMPS)/checks.done -- \
	  $(sub) handoff RUN=$(RUN) NUM_CORES=8

# sign-off per level
stage-chan-signoff: stage-chan-eco-fix
	$(STAGE) chan-signoff $(STAMPS)/chan-eco-fix.done $(SIGNOFF_INPUTS) -- \
	  bash -c "cd $(ROOT) && signoff run signoff/cre_chan.toml -j 4 --record"

# the top's levels check reads the partition's own sign-off of the same GDS
stage-top-signoff: stage-top-names stage-chan-signoff
	$(STAGE) top-signoff $(STAMPS)/top-names.done $(STAMPS)/chan-signoff.done $(SIGNOFF_INPUTS) -- \
	  bash -c "cd $(ROOT) && signoff run signoff/cre_top.toml -j 8 --record"

# scan, fourstate and measure
stage-checks: stage-top-names
	$(STAGE) checks $(STAMPS)/top-names.done $(STAMPS)/chan-eco-fix.done $(ROOT)/tests $(ROOT)/flow/measure $(ROOT)/flow/skew_schedule.csv -- \
	  bash -c "cd $(ROOT) && failed=0; for check in scan fourstate measure; do $(MAKE) \$$check MEASURE_THREADS=2 || failed=1; done; exit \$$failed"
