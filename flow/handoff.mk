# output folders and commit
HANDOFF ?= $(BUILD)/handoff
COMMIT ?= $(shell git -C $(ROOT) rev-parse HEAD)
SIGNOFF_OUT ?= $(ROOT)/build/signoff
MEASURE_OUT ?= $(ROOT)/build/measure

# hand-off built beside its folder, then moved into place
# a folder without a manifest is not an earlier hand-off and is left alone
handoff_folder = $(abspath $(HANDOFF))
handoff_new = $(handoff_folder).new

# hand-off reports command
handoff_reports = cd $(ROOT)/flow/scripts && python3 handoff_reports.py $(handoff_new) --root $(ROOT) --build $(BUILD) \
	--signoff $(SIGNOFF_OUT) --measure $(MEASURE_OUT) --run $(RUN) --commit $(COMMIT)

# sta in a stage's environment
sta_session = cd $(FLOW_HOME) && . $(2)/objects/vars.sh && $(3) \
	sta -threads $(NUM_CORES) -no_init -no_splash -exit $(1)

# full hand-off
.PHONY: handoff handoff-cre_chan handoff-cre_top
handoff:
	$(if $(RUN),,$(error RUN must name the run whose layouts are handed off))
	@if [ -e $(handoff_folder) ] && [ ! -e $(handoff_folder)/MANIFEST.tsv ]; then \
	  echo "$(handoff_folder) holds no hand-off and is left alone"; exit 1; \
	fi
	$(handoff_reports) --inputs-only
	rm -rf $(handoff_new)
	$(MAKE) -f $(ROOT)/flow/Makefile handoff-cre_chan
	$(MAKE) -f $(ROOT)/flow/Makefile handoff-cre_top
	$(handoff_reports)
	python3 $(ROOT)/flow/scripts/handoff_manifest.py $(handoff_new) --run $(RUN) --commit $(COMMIT)
	rm -rf $(handoff_folder)
	mv $(handoff_new) $(handoff_folder)

# one level's hand-off
# the top reads the partition's views from the hand-off
handoff-cre_chan handoff-cre_top: handoff-%:
	rm -rf $(BUILD)/$*/handoff
	$(call orfs,$*,$(BUILD)/$*/handoff) RESULTS_DIR=$(BUILD)/$*/results \
	  $(if $(filter cre_top,$*),CHAN_VIEWS=$(handoff_new)/cre_chan) vars
	mkdir -p $(BUILD)/$*/handoff/logs $(handoff_new)/$*
	cp $(BUILD)/$*/results/6_final.gds $(handoff_new)/$*/$*.gds
	cp $(BUILD)/$*/results/6_final.v $(handoff_new)/$*/$*.v
	cp $(BUILD)/$*/results/6_final.spef $(handoff_new)/$*/$*.spef
	($(call views,$(BUILD)/$*/handoff,6_final,$(handoff_new)/$*)) 2>&1 | tee $(BUILD)/$*/handoff/logs/views.log
	# the shift constraints take their clock budgets from the corner, so each corner gets its own file
	for view in func shift.SS shift.TT shift.FF; do \
	  mode=$${view%%.*}; corner=$${view#*.}; [ $$mode = func ] && corner=SS; \
	  ($(call openroad,$(ROOT)/flow/scripts/handoff_sdc.tcl,$(BUILD)/$*/handoff,CORNERS="slow typical fast" SIGNOFF_CORNER=$$corner \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(handoff_new)/$*/$*.$$view.sdc HANDOFF_SKEW=$(BUILD)/$*/handoff/skew.$$view.tsv)) \
	    2>&1 | tee $(BUILD)/$*/handoff/logs/sdc_$$view.log || exit 1; \
	  ($(call sta_session,$(ROOT)/flow/scripts/handoff_readback.tcl,$(BUILD)/$*/handoff,HANDOFF_NETLIST=$(handoff_new)/$*/$*.v \
	    HANDOFF_SDC=$(handoff_new)/$*/$*.$$view.sdc HANDOFF_READBACK=$(BUILD)/$*/handoff/$*.$$view.readback.sdc)) \
	    2>&1 | tee $(BUILD)/$*/handoff/logs/readback_$$view.log || exit 1; \
	done
