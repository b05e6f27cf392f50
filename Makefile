SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-parallel unit pytest bench bench-chan bench-top mutants mutants-chan mutants-top \
	flow-ci early floorplan-check coverage model model-faults clean

all: ci

# regression for every landing: simulation and the placement flow side by side
ci: unit pytest
	$(MAKE) -j2 --output-sync=target ci-parallel

ci-parallel: mutants flow-checks

# one level after the other, so the bench keeps its time budget under load
mutants:
	$(MAKE) mutants-chan
	$(MAKE) mutants-top

unit:
	bash tests/unit/common/run.sh
	bash tests/unit/chan/run.sh
	bash tests/unit/top/run.sh

pytest:
	$(PYTHON) -m pytest -q tests/model

bench: bench-chan bench-top

bench-chan:
	$(SIGNOFF) run signoff/cre_chan.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench

# bench runs first, so a failing bench stops before the mutants
mutants-chan:
	$(SIGNOFF) run signoff/cre_chan.toml --only lock,design,bench,mutants

mutants-top:
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench,mutants

coverage:
	$(SIGNOFF) run signoff/cre_top.toml --only coverage

# the flow's own make must run serially: its steps share side files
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

# ordering models, outside CI
model:
	$(MAKE) -C model/murphi model

model-faults:
	$(MAKE) -C model/murphi model-faults

clean:
	rm -rf build/*
