ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
# flow home and build
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
NUM_CORES ?= 6

# DFFHQx4 has no scan twin
# the list goes on the command line because the platform sets DONT_USE_CELLS itself
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# run serially, because under -j the floorplan SDC was wanted before the step that writes it
orfs = $(MAKE) -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	CRE_ROOT=$(ROOT) \
	WORK_HOME=$(2) \
	RESULTS_DIR=$(2)/results \
	LOG_DIR=$(2)/logs \
	REPORTS_DIR=$(2)/reports \
	OBJECTS_DIR=$(2)/objects \
	NUM_CORES=$(NUM_CORES) \
	$(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH)) \
	DONT_USE_CELLS="$(DONT_USE)"

# openroad in a stage's environment
openroad = cd $(FLOW_HOME) && . $(2)/objects/vars.sh && \
	$(3) openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(1)

# build folders
CHAN = $(BUILD)/cre_chan
CI = $(BUILD)/ci/cre_chan
TOP = $(BUILD)/cre_top

# partition stages
.PHONY: chan-synth chan-floorplan chan-gp chan-place chan-cts chan-shift-hold chan-grt chan-final chan-report chan-check chan-early chan-abstract chan-image chan-clean
chan-synth:
	$(call orfs,cre_chan,$(CHAN)) synth
	python3 $(ROOT)/flow/scripts/cell_counts.py $(CHAN)/reports/synth_stat.txt

chan-floorplan:
	$(call orfs,cre_chan,$(CHAN)) floorplan

chan-gp:
	$(call orfs,cre_chan,$(CHAN)) $(CHAN)/results/3_3_place_gp.odb

# placement and report
chan-place:
	$(call orfs,cre_chan,$(CHAN)) place
	$(MAKE) -f $(ROOT)/flow/Makefile chan-report

# clock tree, routing and GDS
chan-cts:
	$(call orfs,cre_chan,$(CHAN)) cts

# shift hold per corner, because the shift budget differs by corner
# the slow session starts from 4_1_cts so that a rerun repeats
mode_hold = $(foreach corner,slow:SS:4_1_cts fast:FF:4_cts,\
	$(call openroad,$(ROOT)/flow/scripts/mode_hold.tcl,$(1),MODE_SDC=$(2) MODE_INPUT=$(word 3,$(subst :, ,$(corner))).odb CORNERS=$(word 1,$(subst :, ,$(corner))) CRE_CORNER=$(word 2,$(subst :, ,$(corner)))) 2>&1 | tee $(1)/logs/4_2_shift_hold_$(word 2,$(subst :, ,$(corner))).log && ) true

# shift hold repair
chan-shift-hold:
	$(call orfs,cre_chan,$(CHAN)) vars
	$(call mode_hold,$(CHAN),$(ROOT)/constraints/cre_chan.shift.sdc)

chan-grt:
	$(call orfs,cre_chan,$(CHAN)) $(CHAN)/results/5_1_grt.odb

chan-final:
	$(call orfs,cre_chan,$(CHAN)) finish

# placement timing summary
chan-report:
	$(call orfs,cre_chan,$(CHAN)) vars
	mkdir -p $(ROOT)/runs/reports
	$(call openroad,$(ROOT)/flow/scripts/report_timing.tcl,$(CHAN),SUMMARY_FILE=$(ROOT)/runs/reports/cre_chan_place.txt) | tee $(CHAN)/reports/place_timing.txt

# floorplan and scan checks
chan-check:
	$(call orfs,cre_chan,$(CHAN)) vars
	$(call openroad,$(ROOT)/flow/check_floorplan.tcl,$(CHAN))

# early sign-off on placement
chan-early:
	cd $(ROOT) && signoff run signoff/cre_chan.toml --early $(CHAN)/results/3_place.odb

# abstract source and folder
CHAN_ABSTRACT_SOURCE ?= 6_final
CHAN_VIEWS_DIR ?= $(CHAN)/results

# LEF and Liberty views
views = $(foreach corner,slow fast typical,\
	$(call openroad,$(ROOT)/flow/scripts/abstract.tcl,$(1),ABSTRACT_SOURCE=$(2) ABSTRACT_DIR=$(3) ABSTRACT_CORNER=$(corner)) && ) true
# partition views
chan-abstract:
	$(call orfs,cre_chan,$(CHAN)) vars
	mkdir -p $(CHAN_VIEWS_DIR)
	$(call views,$(CHAN),$(CHAN_ABSTRACT_SOURCE),$(CHAN_VIEWS_DIR))

# layout pictures
image = cd $(BUILD) && QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(1) IMAGE_PNG=$(2) IMAGE_WIDTH=$(3) \
	openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(ROOT)/flow/scripts/place_image.tcl

# placed layout picture
chan-image:
	mkdir -p $(ROOT)/doc/img
	$(call image,$(CHAN)/results/3_place.odb,$(ROOT)/doc/img/cre_chan_place.png,800)

chan-clean:
	rm -rf $(CHAN)

# CI placement and checks
.PHONY: ci-place
ci-place:
	rm -rf $(CI)
	$(call orfs,cre_chan,$(CI)) $(CI)/results/3_3_place_gp.odb
	$(call orfs,cre_chan,$(CI)) vars
	$(call openroad,$(ROOT)/flow/scripts/ci_checks.tcl,$(CI))
	$(call openroad,$(ROOT)/flow/check_floorplan.tcl,$(CI),CHECK_ODB=3_3_place_gp.odb)

# early sign-off and floorplan check
.PHONY: early early-chan early-top check
early: early-chan early-top

early-chan:
	cd $(ROOT) && signoff run signoff/cre_chan.toml --early $(CI)/results/3_3_place_gp.odb

# top early checks
CI_TOP = $(BUILD)/ci/cre_top

# top views and synthesis
early-top:
	$(call orfs,cre_chan,$(CI)) vars
	$(call views,$(CI),3_3_place_gp,$(CI)/results)
	rm -rf $(CI_TOP)
	$(call orfs,cre_top,$(CI_TOP)) CHAN_VIEWS=$(CI)/results synth
	cd $(ROOT) && signoff run signoff/cre_top.toml --early $(CI_TOP)/results/1_2_yosys.v -D chan_views=$(CI)/results

# floorplan check in CI
check:
	$(call orfs,cre_chan,$(CI)) vars
	$(call openroad,$(ROOT)/flow/check_floorplan.tcl,$(CI),CHECK_ODB=3_3_place_gp.odb)

# top level
.PHONY: top-synth top-floorplan top-place top-cts top-shift-hold top-grt top-final top-report top-check top-early top-image final-images chan-steps top-steps
top-synth:
	$(call orfs,cre_top,$(TOP)) synth
	python3 $(ROOT)/flow/scripts/cell_counts.py $(TOP)/reports/synth_stat.txt cre_top

top-floorplan:
	$(call orfs,cre_top,$(TOP)) floorplan

# placement and report
top-place:
	$(call orfs,cre_top,$(TOP)) place
	$(MAKE) -f $(ROOT)/flow/Makefile top-report

top-cts:
	$(call orfs,cre_top,$(TOP)) cts

# shift hold repair
top-shift-hold:
	$(call orfs,cre_top,$(TOP)) vars
	$(call mode_hold,$(TOP),$(ROOT)/constraints/cre_top.shift.sdc)

top-grt:
	$(call orfs,cre_top,$(TOP)) $(TOP)/results/5_1_grt.odb

top-final:
	$(call orfs,cre_top,$(TOP)) finish

# restart from named steps (STEPS="do-cts do-route do-finish gds")
chan-steps:
	$(call orfs,cre_chan,$(CHAN)) $(STEPS)

top-steps:
	$(call orfs,cre_top,$(TOP)) $(STEPS)

# placement timing summary
top-report:
	$(call orfs,cre_top,$(TOP)) vars
	mkdir -p $(ROOT)/runs/reports
	$(call openroad,$(ROOT)/flow/scripts/report_timing.tcl,$(TOP),SUMMARY_FILE=$(ROOT)/runs/reports/cre_top_place.txt) | tee $(TOP)/reports/place_timing.txt

# floorplan and scan checks
top-check:
	$(call orfs,cre_top,$(TOP)) vars
	$(call openroad,$(ROOT)/flow/check_floorplan.tcl,$(TOP))

# early sign-off on placement
top-early:
	cd $(ROOT) && signoff run signoff/cre_top.toml --early $(TOP)/results/3_place.odb

# IR-drop sources under the bumps
.PHONY: top-sources
top-sources:
	python3 $(ROOT)/flow/scripts/bump_sources.py $(TOP)/results/6_final.def $(ROOT)/signoff/cre_top.toml

# routed layout pictures
final-images:
	mkdir -p $(ROOT)/doc/img
	$(call image,$(CHAN)/results/6_final.odb,$(ROOT)/doc/img/cre_chan_final.png,800)
	$(call image,$(TOP)/results/6_final.odb,$(ROOT)/doc/img/cre_top_final.png,1600)

# placed layout picture
top-image:
	mkdir -p $(ROOT)/doc/img
	$(call image,$(TOP)/results/3_place.odb,$(ROOT)/doc/img/cre_top_place.png,1600)

# timing ECO
# every ECO starts from 6_final_pre_eco.* and its results replace 6_final.*
FINAL_FILES = odb gds v spef sdc def
keep_flow_results = cd $(1)/results && \
	if [ ! -e 6_final_pre_eco.odb ] || [ $(1)/logs/6_report.log -nt 6_final_pre_eco.odb ]; then \
	  for suffix in $(FINAL_FILES); do cp 6_final.$$suffix 6_final_pre_eco.$$suffix; done; \
	fi
# one repair session per mode in ECO_SDCS, then one route
# buffer removal stays off so that the hold buffers of earlier ECOs survive
eco_session = $(call openroad,$(ROOT)/flow/scripts/eco.tcl,$(1),ECO_PHASE=$(2) SKIP_BUFFER_REMOVAL=1 $(if $(ECO_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)) $(if $(ECO_REROUTE_FROM),ECO_REROUTE_FROM="$(abspath $(ECO_REROUTE_FROM))") $(if $(ECO_SETUP_MARGIN),SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN)) $(if $(ECO_REMOVE_BUFFERS),ECO_REMOVE_BUFFERS="$(ECO_REMOVE_BUFFERS)") $(if $(ECO_PIN_REPEATERS),ECO_PIN_REPEATERS="$(ECO_PIN_REPEATERS)") $(if $(ECO_REPEATER_SPACING),ECO_REPEATER_SPACING=$(ECO_REPEATER_SPACING)) $(if $(ECO_MOVE_CELLS),ECO_MOVE_CELLS="$(ECO_MOVE_CELLS)") $(if $(ECO_UPPER_SLACK),ECO_UPPER_SLACK=$(ECO_UPPER_SLACK)) $(if $(ECO_HOOK),ECO_HOOK=$(abspath $(ECO_HOOK))) ECO_SKEW_SCHEDULE=$(ROOT)/flow/skew_schedule.csv ECO_INPUT=$(1)/results/6_final_pre_eco ECO_OUTPUT_DIR=$(1)/eco/results $(if $(3),CRE_SDC=$(abspath $(3))))
# a first route, then at most two more on the markers that sign-off's routing check counts,
# and the best round's database is kept, since a further round can make more markers than it
# clears (run 34); each route runs in a session of its own, because the router keeps its
# first reading of the design (DRT-0218)
ECO_ROUNDS ?= 3
eco_last_sdc = $(lastword $(filter-out -,$(ECO_SDCS)))
eco_run = ($(foreach sdc,$(or $(ECO_SDCS),-),$(call eco_session,$(1),repair,$(filter-out -,$(sdc))) && ) \
	$(call eco_session,$(1),route,$(eco_last_sdc)) && \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  bash $(ROOT)/flow/eco_check.sh $(1) $(2) $$round || exit 1; \
	  [ -e $(1)/eco/results/eco_clean ] || [ -e $(1)/eco/results/eco_stop ] || [ $$round -eq $(ECO_ROUNDS) ] && break; \
	  ($(call eco_session,$(1),route,$(eco_last_sdc))) || exit 1; \
	done && \
	cp $(1)/eco/results/eco_routed_$$(cut -d' ' -f1 $(1)/eco/results/eco_best.txt).odb $(1)/eco/results/eco_routed.odb && \
	$(call eco_session,$(1),finish,$(eco_last_sdc)))
# ECO results into place
take_eco_results = for suffix in $(FINAL_FILES); do cp $(1)/eco/results/6_final.$$suffix $(1)/results/; done

# core_clk tree what-if
TREE_INPUT ?= $(TOP)/results/6_final
.PHONY: top-tree-whatif
top-tree-whatif:
	$(call orfs,cre_top,$(TOP)) vars
	$(call openroad,$(ROOT)/flow/scripts/tree_whatif.tcl,$(TOP),TREE_INPUT=$(abspath $(TREE_INPUT)) TREE_REMOVE="$(TREE_REMOVE)" TREE_REPEATERS="$(TREE_REPEATERS)" CRE_SDC=$(ROOT)/constraints/cre_top.func.sdc) 2>&1 | tee $(TOP)/reports/tree_whatif.txt

# core_clk tree trial (TREE_KIND=stock or trunk)
TREE_KIND ?= trunk
.PHONY: top-tree-trial
top-tree-trial:
	$(call orfs,cre_top,$(TOP)) vars
	$(call openroad,$(ROOT)/flow/scripts/tree_trial.tcl,$(TOP),TREE_KIND=$(TREE_KIND)) 2>&1 | tee $(TOP)/reports/tree_trial_$(TREE_KIND).txt

# timing ECO targets
.PHONY: chan-eco chan-eco-vt top-eco
chan-eco:
	$(call orfs,cre_chan,$(CHAN)) vars
	$(call keep_flow_results,$(CHAN))
	rm -rf $(CHAN)/eco
	mkdir -p $(CHAN)/eco/logs
	$(call eco_run,$(CHAN),cre_chan) 2>&1 | tee $(CHAN)/eco/logs/eco.log
	$(call orfs,cre_chan,$(CHAN)/eco) do-gds
	$(call take_eco_results,$(CHAN))
	$(MAKE) -f $(ROOT)/flow/Makefile chan-abstract

# threshold swaps behind ECO_VT_PORTS
chan-eco-vt:
	$(call orfs,cre_chan,$(CHAN)) vars
	$(call keep_flow_results,$(CHAN))
	rm -rf $(CHAN)/eco
	mkdir -p $(CHAN)/eco/logs
	$(call openroad,$(ROOT)/flow/scripts/eco_vt.tcl,$(CHAN),ECO_INPUT=$(CHAN)/results/6_final ECO_OUTPUT_DIR=$(CHAN)/eco/results ECO_VT_PORTS="$(ECO_VT_PORTS)") 2>&1 | tee $(CHAN)/eco/logs/eco_vt.log
	$(call orfs,cre_chan,$(CHAN)/eco) do-gds
	$(call take_eco_results,$(CHAN))
	$(MAKE) -f $(ROOT)/flow/Makefile chan-abstract

# top timing ECO
top-eco:
	$(call orfs,cre_top,$(TOP)) vars
	$(call keep_flow_results,$(TOP))
	rm -rf $(TOP)/eco
	mkdir -p $(TOP)/eco/logs
	$(call eco_run,$(TOP),cre_top) 2>&1 | tee $(TOP)/eco/logs/eco.log
	$(call orfs,cre_top,$(TOP)/eco) do-gds
	$(call take_eco_results,$(TOP))

# stage recipes
CHAN_GRT_VIEWS = $(CHAN)/grt_views
CHAN_ROUTE_VIEWS = $(CHAN)/route_views
sub = $(MAKE) -f $(ROOT)/flow/Makefile
.PHONY: chan-place-steps chan-route-steps top-place-steps top-route-steps top-build-steps
chan-place-steps:
	$(call orfs,cre_chan,$(CHAN)) cts
	$(sub) chan-shift-hold
	$(call orfs,cre_chan,$(CHAN)) $(CHAN)/results/5_1_grt.odb
	$(sub) chan-abstract CHAN_ABSTRACT_SOURCE=5_1_grt CHAN_VIEWS_DIR=$(CHAN_GRT_VIEWS)

# partition route and views
chan-route-steps:
	$(call orfs,cre_chan,$(CHAN)) finish
	$(sub) chan-abstract CHAN_ABSTRACT_SOURCE=6_final CHAN_VIEWS_DIR=$(CHAN_ROUTE_VIEWS)
	cp $(CHAN)/results/6_final.gds $(CHAN_ROUTE_VIEWS)/

# top placement stages
top-place-steps:
	$(call orfs,cre_top,$(TOP)) cts
	$(sub) top-shift-hold
	$(call orfs,cre_top,$(TOP)) $(TOP)/results/5_1_grt.odb

# route steps by name, because the routed views are newer than the top's results
top-route-steps:
	if cmp $(CHAN_GRT_VIEWS)/cre_chan.lef $(CHAN_ROUTE_VIEWS)/cre_chan.lef; then \
	  $(call orfs,cre_top,$(TOP)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds; \
	else \
	  echo "cre_chan.lef differs between global and detailed routing: the top is built again on the routed views"; \
	  rm -rf $(TOP) && $(sub) top-build-steps; \
	fi

# top rebuild on routed views
top-build-steps:
	$(call orfs,cre_top,$(TOP)) cts
	$(sub) top-shift-hold
	$(call orfs,cre_top,$(TOP)) finish

# stages and hand-off
include $(ROOT)/flow/stages.mk
include $(ROOT)/flow/handoff.mk
