# ============================================================================
# Makefile  Test, model, flow and sign-off entry points
# ============================================================================

BUILD   ?= build
CONFIG  := signoff/dmmu.toml
JOBS    ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: all test mutants mutant-proofs coverage early cases model signoff project-checks floorcheck ci

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Coverage joins the test from RTL freeze on
test:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/test

mutants:
	$(SIGNOFF) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/signoff/coverage

cases:
	python3 model/gen_cases.py --out tests/cases

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

include model/murphi/models.mk

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/ci.mk
include flow/handoff.mk
include tests/bist.mk
include tests/mutants.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run, then the project's own checks of the targets that
# signoff does not measure. The checks run after a failed verdict too, so
# that one run reports both; the target fails when either fails.
# RECORD=--record writes runs/signoff.csv.
RECORD ?=

signoff: final handoff
	status=0; \
	$(SIGNOFF) $(RECORD) --out $(BUILD)/signoff/dmmu || status=1; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

# Every check runs, and each failure is named at the end.
PROJECT_CHECKS := vt-mix clock-check scan-flush-final reset-x bist-gate

project-checks: place final
	failed=""; \
	$(FLOOR_CHECK) || failed="$$failed floorplan"; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: failed:$$failed"; exit 1; fi; \
	echo "project-checks: all passed"
