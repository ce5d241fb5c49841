# Sakata-GFD block build
SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/sakata_gfd.toml

.PHONY: all model cases bench function coverage early ci signoff clean

all: place

# reference model and generated cases
model:
	python3 model/test_model.py
	python3 model/gen_cases.py

cases:
	python3 model/gen_cases.py

# testbench on RTL through sign-off's own runner
bench:
	signoff run $(CONFIG) --only design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

coverage:
	signoff run $(CONFIG) --only design,coverage --out build/signoff/coverage

# constraints and scan ports on the placed database, every mode and corner
early: build/flow/5_global_place.odb
	signoff run $(CONFIG) --early build/flow/5_global_place.odb

# continuous integration: model, function checks, flow through global placement, early sign-off
ci:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function
	$(MAKE) checks-selftest
	$(MAKE) ci-place NUM_CORES=$(THREADS)
	$(MAKE) early

# full sign-off of both revisions, base then ECO, each followed by its own checks
# The base is judged even when the ECO cannot be built.
signoff: build/flow/final.gds
	status=0; signoff run $(CONFIG) -j $(THREADS) || status=$$?; $(MAKE) checks || status=1; \
	if $(MAKE) eco; then \
	  signoff run signoff/sakata_gfd_eco.toml -D results=$(ECO_OUT) -D base=$(BASE_OUT) -j $(THREADS) \
	    --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) eco-checks || status=1; \
	else status=1; fi; exit $$status

include flow/flow.mk
include flow/views.mk
include scripts/checks/checks.mk
include eco/eco.mk

clean:
	rm -rf build/*
