SHELL  := /bin/bash
PYTHON ?= python3
TOP    := ashburton_mimo
CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 8

.PHONY: ci test model cases check-cases bench function signoff clean

# continuous integration
ci: model check-cases function ci-flow

test: ci

# reference model
model:
	$(PYTHON) model/test_model.py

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

clean:
	rm -rf build/*
