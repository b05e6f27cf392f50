SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := cre_chan cre_top

.PHONY: all ci unit pytest bench early floorplan-check model flow-ci signoff clean

all: ci

# short regression for every landing
ci: unit pytest bench flow-ci early floorplan-check

unit:
	bash tests/unit/common/run.sh
	bash tests/unit/chan/run.sh
	bash tests/unit/top/run.sh

pytest:
	$(PYTHON) -m pytest -q tests/model

bench:
	$(SIGNOFF) run signoff/cre_chan.toml --only lock,design,bench
	$(SIGNOFF) run signoff/cre_top.toml --only lock,design,bench

flow-ci:
	$(MAKE) -C flow ci-place

early:
	$(MAKE) -C flow early

floorplan-check:
	$(MAKE) -C flow check

# ordering models, outside CI
model:
	$(MAKE) -C model/murphi model

clean:
	rm -rf build/*
