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
