# Sakata-GFD block build
SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/sakata_gfd.toml

.PHONY: all model cases bench exchange function coverage early ci signoff clean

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

# configuration crossing alone, strobes around every kind of reset
exchange:
	tests/exchange/run.sh

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

coverage:
	signoff run $(CONFIG) --only design,coverage --out build/signoff/coverage

# constraints and scan ports on the placed database, every mode and corner
early: build/flow/5_global_place.odb
	signoff run $(CONFIG) --early build/flow/5_global_place.odb

# continuous integration: model, function checks, crossing sweep, flow through global placement, early sign-off
ci:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function
	tests/exchange/run.sh
	$(MAKE) checks-selftest
	$(MAKE) ci-place NUM_CORES=$(THREADS)
	$(MAKE) early

# full sign-off of both revisions, each followed by its own checks
# The base is judged while the ECO is built and judged beside it; the base is judged even when
# the ECO cannot be built. Each run's output goes to its log, printed when both have ended.
# SIGNOFF_FLAGS passes flags to both runs, e.g. SIGNOFF_FLAGS=--release. Sign-off refuses --record
# beside --release, so the record is written by a run of its own first.
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs
# Named so that make -n does not run the recipe, as it would for a line with $(MAKE) in it
SUBMAKE = $(MAKE)
signoff: build/flow/final.gds
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*
	@status=0; \
	{ signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/sakata_gfd.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/sakata_gfd.rc; \
	  $(SUBMAKE) --no-print-directory checks > $(SIGNOFF_LOGS)/checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/checks.rc; } & \
	if $(SUBMAKE) --no-print-directory eco > $(SIGNOFF_LOGS)/eco_build.log 2>&1; then \
	  signoff run signoff/sakata_gfd_eco.toml -D results=$(ECO_OUT) -D base=$(BASE_OUT) -j $(SIGNOFF_THREADS) \
	    $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(SIGNOFF_LOGS)/sakata_gfd_eco.log 2>&1 || status=1; \
	  $(SUBMAKE) --no-print-directory eco-checks > $(SIGNOFF_LOGS)/eco_checks.log 2>&1 || status=1; \
	else cat $(SIGNOFF_LOGS)/eco_build.log; echo "ECO build failed"; status=1; fi; \
	wait; \
	for log in sakata_gfd checks sakata_gfd_eco eco_checks; do \
	  if [ -f $(SIGNOFF_LOGS)/$$log.log ]; then echo "== $$log"; cat $(SIGNOFF_LOGS)/$$log.log; fi; \
	done; \
	[ "$$(cat $(SIGNOFF_LOGS)/sakata_gfd.rc)" = 0 ] || status=1; \
	[ "$$(cat $(SIGNOFF_LOGS)/checks.rc)" = 0 ] || status=1; \
	exit $$status

include flow/flow.mk
include flow/views.mk
include scripts/checks/checks.mk
include eco/eco.mk

clean:
	rm -rf build/*
