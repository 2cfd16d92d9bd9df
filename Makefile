# ============================================================================
# Makefile : build, test and sign-off of the interaction locator
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4
SIGNOFF ?= signoff
SIGNOFF_RECORD ?=

SYNTH_THREADS := $(THREADS)

LEVELS  := psa_engine psa_frontend psa_locator

# Checks of the project's own that sign-off does not make (scan shift,
# four-state simulation, flat timing). The included makefiles add to it.
OWN_CHECKS :=

.DEFAULT_GOAL := all

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Synthesis, layout and equivalence rules live with the tools that run them.
# The layout include brings the targets layout and floorplan-check.
include tools/synth.mk
include tools/equiv.mk
-include tools/pnr.mk
include tools/views.mk
include model/cases.mk
include tools/scan.mk
include tools/checks.mk
include checks/checks.mk
include tools/flat.mk
include checks/irskew.mk
include checks/fill_toggle.mk
include checks/gds_xor.mk

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

.PHONY: all test test-model test-unit test-bench test-mutants signoff early

all: synth layout

# ----------------------------------------------------------------------------
# Fast checks
# ----------------------------------------------------------------------------

test: test-model test-unit test-bench

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

# Each unit test folder brings a Makefile with a sim target or a run.sh.
# A folder with neither fails, so a new test is never skipped unseen.
test-unit:
	@failed=0; \
	for folder in tests/unit/*/; do \
	  if [ -f $$folder/Makefile ]; then \
	    $(MAKE) -C $$folder sim THREADS=$(THREADS) || failed=1; \
	  elif [ -f $$folder/run.sh ]; then \
	    bash $$folder/run.sh || failed=1; \
	  else \
	    echo "$$folder has neither a Makefile nor run.sh"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The bench of each partition is the top's bench, run with the partition
# in its place.
test-bench:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(THREADS) \
	    --out build/$$level/bench || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Constraints before layout
# ----------------------------------------------------------------------------

# Each level is judged on its placed DEF where the layout has written one,
# else on its synthesized netlist.
EARLY_DEF ?= placed.def

# Mutants are drawn over every module of the top's RTL, partitions included,
# and judged by the top's bench.
test-mutants:
	$(SIGNOFF) run signoff/psa_locator.toml --only lock,design,bench,mutants -j $(THREADS) \
	  --out build/psa_locator/mutants

# One target a level, so that make -j runs them side by side.
EARLY_TARGETS := $(foreach level,$(LEVELS),early-$(level))

.PHONY: $(EARLY_TARGETS)

early: $(EARLY_TARGETS)

$(EARLY_TARGETS): early-%: synth
	@input=build/$*/$(EARLY_DEF); \
	[ -f $$input ] || input=build/$*/synth.v; \
	$(SIGNOFF) run signoff/$*.toml --early $$input -j $(THREADS) --out build/$*/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The partitions run side by side and the top after both have ended,
# because the top reads their reports and its own run takes most of the
# machine's memory. SIGNOFF_RECORD=--record renews the figures in
# runs/signoff.csv, which a whole run holds the layout to.
# PARTITION_SIGNOFF=--release judges the partitions by the release bars in
# the same run. Sign-off records no figures in a release run, so it is
# refused together with SIGNOFF_RECORD=--record.
PARTITION_LEVELS  := psa_engine psa_frontend
PARTITION_SIGNOFF ?=

signoff: layout
	@failed=0; pids=; \
	for level in $(PARTITION_LEVELS); do \
	  mkdir -p build/$$level; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_RECORD) $(PARTITION_SIGNOFF) \
	    --out build/$$level/signoff > build/$$level/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for level in $(PARTITION_LEVELS); do tail -n 30 build/$$level/signoff.log; done; \
	$(SIGNOFF) run signoff/psa_locator.toml -j $(THREADS) $(SIGNOFF_RECORD) \
	  --out build/psa_locator/signoff || failed=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) -k $(OWN_CHECKS) || failed=1;) \
	exit $$failed
