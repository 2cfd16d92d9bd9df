# ============================================================================
# checks.mk : SLVT share of each level
# ============================================================================

PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow
CHECKS_DIR    ?= build/checks

OWN_CHECKS    += slvt-share

.PHONY: slvt-share slvt-share-bad

# The routed DEF is judged by default. SLVT_DEF=placed.def judges the
# placement instead.
SLVT_DEF      ?= final.def
SLVT_LIMIT    ?= 32
SLVT_LEVELS   := psa_engine psa_frontend psa_locator
SLVT_LEFS     ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*.lef)

slvt_share = $(PYTHON) checks/slvt_share.py --limit $(SLVT_LIMIT) --designs designs \
             $(foreach lef,$(SLVT_LEFS),--lef $(lef)) $(1)

slvt-share:
	@$(call slvt_share,$(foreach level,$(SLVT_LEVELS),build/$(level)/$(SLVT_DEF)))

# The engine's DEF with just enough masters renamed to SLVT to reach 33%.
# The check passes only if the share check then fails on that copy alone.
SLVT_BAD := $(CHECKS_DIR)/slvt_bad

slvt-share-bad:
	@mkdir -p $(SLVT_BAD)
	@$(PYTHON) checks/raise_slvt.py --share 33 build/psa_engine/$(SLVT_DEF) $(SLVT_BAD)/psa_engine.def
	@$(call slvt_share,$(SLVT_BAD)/psa_engine.def) | tee $(SLVT_BAD)/check.log; \
	 [ $${PIPESTATUS[0]} -eq 1 ] \
	 && grep -q "^psa_engine .* FAIL$$" $(SLVT_BAD)/check.log \
	 && echo "slvt-share-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------

# Negative slack or a router violation at any routed level fails, unless
# signoff/pending lists it: sign-off's slack or routing item of the level,
# or, for slack in the layout's own timing alone, a row of its own
# (layout-results:LEVEL).
LAYOUT_RESULT_LEVELS := psa_engine psa_frontend psa_locator

.PHONY: layout-results layout-results-bad

OWN_CHECKS += layout-results

layout-results:
	@$(PYTHON) checks/layout_results.py --pending signoff/pending \
	  $(foreach level,$(LAYOUT_RESULT_LEVELS),$(level)=build/$(level)/recover.log)

# A copy of the engine's log with its result turned negative and one router
# violation. The target passes only if the check fails on it.
layout-results-bad:
	@mkdir -p $(CHECKS_DIR)/layout_bad
	@sed 's/^Final: setup .*/Final: setup -3.0 ps, hold 1.0 ps, router violations 1/' \
	  build/psa_engine/recover.log > $(CHECKS_DIR)/layout_bad/recover.log
	@$(PYTHON) checks/layout_results.py --pending signoff/pending \
	  psa_engine=$(CHECKS_DIR)/layout_bad/recover.log | tee $(CHECKS_DIR)/layout_bad/check.log; \
	 [ $${PIPESTATUS[0]} -eq 1 ] \
	 && grep -q "negative slack, router violations" $(CHECKS_DIR)/layout_bad/check.log \
	 && echo "layout-results-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every level's spares by type, and the distance from each register of the
# named logic to the nearest spare of each type in the routed layout.
SPARE_LEVELS := psa_engine psa_frontend psa_locator
SPARE_DEF    ?= final.def

.PHONY: spare-check spare-check-bad

OWN_CHECKS += spare-check

spare_check = FLOW_HOME=$(FLOW_HOME) $(PYTHON) checks/spare_check.py --settings flow/settings.tcl \
              --level $(1) --def $(2) --netlist build/$(1)/synth.v

spare-check:
	@mkdir -p $(CHECKS_DIR)/spares
	@failed=0; \
	 $(foreach level,$(SPARE_LEVELS),$(call spare_check,$(level),build/$(level)/$(SPARE_DEF)) \
	   | tee $(CHECKS_DIR)/spares/$(level).txt; [ $${PIPESTATUS[0]} -eq 0 ] || failed=1;) \
	 exit $$failed

# The engine's DEF with every exclusive OR spare moved to the origin. The
# target passes only if the check then fails on that type.
spare-check-bad:
	@mkdir -p $(CHECKS_DIR)/spares_bad
	@sed '/ spare_g[0-9]*_xor2 /s/( *-\?[0-9]* *-\?[0-9]* *)/( 0 0 )/' build/psa_engine/$(SPARE_DEF) \
	  > $(CHECKS_DIR)/spares_bad/psa_engine.def
	@$(call spare_check,psa_engine,$(CHECKS_DIR)/spares_bad/psa_engine.def) | tee $(CHECKS_DIR)/spares_bad/check.log; \
	 [ $${PIPESTATUS[0]} -eq 1 ] \
	 && grep -q "FAIL: .* beyond .* of a xor2" $(CHECKS_DIR)/spares_bad/check.log \
	 && echo "spare-check-bad: the check failed as expected"

# Placement picture of each level, the named logic's registers in blue and
# the spare groups in red
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
SPARE_MAP_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                  build/psa_engine/psa_engine.lef build/psa_frontend/psa_frontend.lef

.PHONY: spare-maps

spare-maps:
	@mkdir -p $(CHECKS_DIR)/spares
	@$(foreach level,$(SPARE_LEVELS),FLOW_HOME=$(FLOW_HOME) $(KLAYOUT_PYTHON) checks/spare_map.py \
	   --settings flow/settings.tcl --level $(level) --def build/$(level)/$(SPARE_DEF) \
	   $(foreach lef,$(SPARE_MAP_LEFS),--lef $(lef)) --out $(CHECKS_DIR)/spares/$(level).png &&) true
