SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci ci-parallel unit pytest bench bench-chan bench-top mutants mutants-chan mutants-top \
	flow-ci early floorplan-check coverage model model-faults signoff handoff fourstate scan measure clean

all: ci

# regression for every landing: simulation and the placement flow side by side
ci: unit pytest fourstate
	$(MAKE) -j2 --output-sync=target ci-parallel

ci-parallel: mutants flow-checks

# one level after the other, so the bench keeps its time budget under load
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

# scan shift through every chain of both levels, on the final netlists
scan:
	bash tests/scan/run.sh

# targets that sign-off does not measure, and flat timing across the levels
measure:
	bash flow/measure/run.sh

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
	$(SIGNOFF) run signoff/cre_top.toml --only coverage --out build/signoff/coverage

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

# Every level from a clean checkout to GDS, ECOs included, then sign-off and the
# project's own checks. The stages run side by side where they can, each resumes
# where it stopped, and their times go to build/flow/stages/stages.csv. A
# failing check leaves the others running, and any failure fails the target.
signoff:
	$(if $(RUN),,$(error RUN must name the run, for its record and hand-off))
	$(MAKE) -C flow -f Makefile -k -j3 signoff-stages RUN=$(RUN)

# views, constraints, reports and manifest of the signed-off layouts of run RUN
handoff:
	$(MAKE) -C flow -f Makefile handoff RUN=$(RUN)

# ordering models, outside CI
model:
	$(MAKE) -C model/murphi model

model-faults:
	$(MAKE) -C model/murphi model-faults

clean:
	rm -rf build/*
