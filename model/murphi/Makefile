BUILD ?= ../../build/u_murphi
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# models for make model
MODELS := cre_msgs cre_sched

# each fault run must end in the named error
FAULTS := cre_msgs:1:log_word_left_ahead_of_its_snapshot \
          cre_msgs:2:held_log_head_has_a_snapshot_to_wait_for \
          cre_sched:1:skid_buffer_overflow \
          cre_sched:2:pair_granted_to_a_read_and_a_write

.PHONY: model model-faults clean
.SECONDARY:

# state space runs
model: $(addprefix $(BUILD)/,$(addsuffix .log,$(MODELS)))

$(BUILD)/%.log: $(BUILD)/%
	/usr/bin/time -f "elapsed %e s" $< > $@ 2>&1 || { tail -40 $@; exit 1; }
	grep -q "No error found" $@
	grep -E "states, .* rules fired|elapsed" $@

# compiled model
$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# generated checker source
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

# build folder
$(BUILD):
	mkdir -p $@

# the fault runs build a copy of a model with FAULT set, so the source keeps one
# set of rules.
model-faults: | $(BUILD)
	@set -e; for entry in $(FAULTS); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; message=$${rest#*:}; \
	  name=$(BUILD)/$${model}_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$model.m > $$name.m; \
	  grep -q "^  FAULT: $$fault;" $$name.m; \
	  $(RUMUR) --threads $(THREADS) --deadlock-detection off --output $$name.c $$name.m; \
	  $(CC) $(CFLAGS) -o $$name $$name.c -lpthread; \
	  if $$name > $$name.log 2>&1; then echo "$$model fault $$fault: no counterexample"; exit 1; fi; \
	  grep -q "$$(echo $$message | tr _ ' ')" $$name.log || { echo "$$model fault $$fault: wrong error"; grep -A2 "error trace for" $$name.log; exit 1; }; \
	  echo "$$model fault $$fault: $$(echo $$message | tr _ ' ') after $$(grep -c 'fired\.$$' $$name.log) steps"; \
	done

# remove the build
clean:
	rm -rf $(BUILD)
