SHELL  := /bin/bash
PYTHON ?= python3
TOP    := ashburton_mimo
CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 10

.PHONY: ci test model model-bad cases check-cases bench function signoff signoff-run own-checks clean

# continuous integration: the function checks and the flow to global placement run side by side, on 8 and
# 6 threads of the 15 cores, each in well under half of the memory
.PHONY: ci-function
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow FLOW_CORES=6 SIGNOFF_CORES=8

ci-function:
	$(MAKE) -j1 model model-bad check-cases function four-state four-state-bad memory-gates memory-gates-bad dd-loop

test: ci

# reference model
model:
	$(PYTHON) model/test_model.py

# each fault that test_model.py plants must fail the test named with it, and an exit of 2 (a test that could not
# run) fails the target
MODEL_PLANTS := latency saturation packing y_start mu_stage

model-bad:
	mkdir -p build/model_bad
	for plant in $(MODEL_PLANTS); do \
	  log=build/model_bad/$$plant.log; \
	  status=0; $(PYTHON) model/test_model.py --plant $$plant > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the model tests passed the planted fault $$plant"; exit 1; \
	  elif [ $$status -ne 1 ] || ! grep -q '^FAIL test_' $$log; then \
	    tail -20 $$log; echo "the model tests did not run with the planted fault $$plant"; exit 1; \
	  else grep '^FAIL' $$log; echo "the model tests failed the planted fault $$plant, as they must"; fi; \
	done

cases:
	$(PYTHON) model/generate_cases.py tests/cases

# the committed vectors must be what the model writes now
check-cases:
	rm -rf build/cases
	mkdir -p build/cases
	$(PYTHON) model/generate_cases.py build/cases > build/cases/summary.txt
	for file in build/cases/*.*; do \
	  case $$file in *summary.txt) continue ;; esac; \
	  cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done

# testbench and mutants through the sign-off command
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include scripts/measure.mk
include scripts/area.mk

# every result from a clean checkout: the base and the ECO revision to GDS, then the sign-off command on each,
# one after the other on 12 cores (two side by side on 7 cores each ran out of memory in run release_1_0b, where
# the kernel stopped the ECO revision's at its timing step, and a sign-off beside a detailed routing did too),
# then the project's own checks and the hand-off views; -k lets the checks run and report even where one fails,
# and the target fails if any step failed
# the sign-off runs record their figures in runs/signoff.csv, which is committed with the run's record; the
# release bars compare figures with that record, so they run in a run of their own, after it (make release)
signoff:
	status=0; \
	$(MAKE) -k gds eco || status=1; \
	$(MAKE) -k signoff-run eco-signoff-run SIGNOFF_CORES=12 || status=1; \
	$(MAKE) -k own-checks views || status=1; \
	exit $$status

signoff-run: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record

# the release bars on both revisions, on what make signoff built and recorded; nothing may be open
.PHONY: release release-run
release:
	$(MAKE) -k release-run eco-release-run SIGNOFF_CORES=12

release-run: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/release/$(TOP)

own-checks: gds eco
	$(MAKE) -k scan-shift scan-shift-bad four-state four-state-bad memory-gates memory-gates-bad wide-nets wide-nets-bad measure measure-eco measure-bad dd-loop route-check-bad eco-check-bad

.PHONY: views
views: views-base views-eco $(FLOW_VIEWS)/clock_cells_compare.txt clock-cells-bad $(FLOW_VIEWS)/pins_compare.txt compare-pins-bad

clean:
	rm -rf build/*
