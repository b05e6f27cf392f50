SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-parallel unit pytest bench bench-chan bench-top mutants mutants-chan mutants-top \
	flow-ci early floorplan-check coverage model model-faults signoff handoff fourstate scan measure clean

all: ci

# CI regression
ci: unit pytest fourstate
	$(MAKE) -j2 --output-sync=target ci-parallel

ci-parallel: mutants flow-checks

# levels in series, to keep the bench's time budget
mutants:
	$(MAKE) mutants-chan
	$(MAKE) mutants-top
	$(MAKE) coverage

unit:
	bash tests/unit/common/run.sh
	bash tests/unit/chan/run.sh
	bash tests/unit/top/run.sh

pytest:
	$(PYTHON) -m pytest -q tests/model

fourstate:
	bash tests/fourstate/run.sh

# scan shift simulation
scan:
	bash tests/scan/run.sh

# project targets and flat timing
measure:
	bash flow/measure/run.sh

bench: bench-chan bench-top

bench-chan:
	$(SIGNOFF) run signoff/cre_chan.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench

mutants-chan:
	$(SIGNOFF) run signoff/cre_chan.toml --only lock,design,bench,mutants

mutants-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,mutants

coverage:
	$(SIGNOFF) run signoff/cre_top.toml --only coverage --out build/signoff/coverage

# serial, because the flow's steps share side files
flow-checks:
	$(MAKE) -j1 -C flow ci-place
	$(MAKE) -j1 -C flow early
	$(MAKE) -j1 -C flow check

flow-ci:
	$(MAKE) -C flow ci-place

early:
	$(MAKE) -C flow early

floorplan-check:
	$(MAKE) -C flow check

# full build and sign-off
# the run takes the next number in runs/ and keeps it in the build, so that a resumed run
# keeps its number after its record lands
RUN_FILE = build/flow/run
RUN ?= $(shell cat $(RUN_FILE) 2>/dev/null || ls runs | sed -n 's/^\([0-9][0-9]*\)_.*/\1/p' | sort -n | tail -1 | awk '{print $$1 + 1}')
signoff:
	mkdir -p $(dir $(RUN_FILE))
	echo $(RUN) > $(RUN_FILE)
	@echo "run $(RUN)"
	$(MAKE) -C flow -f Makefile -k -j3 signoff-stages RUN=$(RUN)

# hand-off of run RUN
handoff:
	$(MAKE) -C flow -f Makefile handoff RUN=$(RUN)

# ordering models, outside CI
model:
	$(MAKE) -C model/murphi model

model-faults:
	$(MAKE) -C model/murphi model-faults

clean:
	rm -rf build/*
