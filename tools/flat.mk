# ============================================================================
# flat.mk : flat timing of the top and its partitions in laypnr
# ============================================================================

FLAT_TOOL       ?= laypnr
FLAT_HOOK       ?= tools/flat_hook.tcl
FLAT_THREADS    ?= 4
FLAT_TIMEOUT    ?= 900
FLAT_DIR        ?= build/flat
FLAT_MODES      ?= func shift
FLAT_CORNERS    ?= SS FF
FLOW_HOME       ?= /opt/orfs/flow
PYTHON          ?= python3

FLAT_TOP        := psa_locator
FLAT_BLOCKS     := psa_engine psa_frontend
FLAT_LEVELS     := $(FLAT_TOP) $(FLAT_BLOCKS)
FLAT_INSTANCES  := u_engine0=psa_engine u_engine1=psa_engine u_engine2=psa_engine \
                   u_engine3=psa_engine u_frontend=psa_frontend

OWN_CHECKS      += flat-timing

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# $(1) folder, $(2) corners. Each level's sign-off run may be rewritten
# while it is read, so its netlist and parasitics are copied first and the
# copy is compared with the source. Sets copied to 0 when a file is missing,
# changed during the copy or cut short.
define flat_copy
	copied=1; \
	for level in $(FLAT_LEVELS); do \
	  source=build/$$level/signoff; \
	  rm -rf $(1)/inputs/$$level; mkdir -p $(1)/inputs/$$level; \
	  for file in layout/final.v $(foreach corner,$(2),parasitics/$(corner).spef); do \
	    target=$(1)/inputs/$$level/$$(basename $$file); \
	    if [ ! -s $$source/$$file ]; then \
	      echo "flat-timing: $$source/$$file is missing"; copied=0; continue; \
	    fi; \
	    cp -p $$source/$$file $$target; \
	    if ! cmp -s $$source/$$file $$target; then \
	      echo "flat-timing: $$source/$$file changed while it was copied"; rm -f $$target; copied=0; \
	    elif [ "$${file##*.}" = spef ] && [ "$$(tail -n 1 $$target)" != "*END" ]; then \
	      echo "flat-timing: $$source/$$file ends before its last net"; rm -f $$target; copied=0; \
	    fi; \
	  done; \
	done
endef

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(1) folder, $(2) top, $(3) corner, $(4) SDC, $(5) partitions as
# INSTANCE LEVEL pairs, $(6) result name. A session that fails leaves no
# result, which the report counts as a failure.
define flat_session
	FLOW_HOME=$(FLOW_HOME) FLAT_HOOK=$(FLAT_HOOK) FLAT_TOP=$(2) FLAT_CORNER=$(3) FLAT_INPUTS=$(1)/inputs FLAT_SDC=$(4) \
	  FLAT_PARTITIONS="$(5)" FLAT_RESULT=$(1)/$(6).tsv \
	  timeout $(FLAT_TIMEOUT) $(FLAT_TOOL) -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl \
	  > $(1)/$(6).log 2>&1 \
	  || { echo "flat-timing: session $(6) failed, see $(1)/$(6).log"; grep -E "^(Error|\[ERROR)" $(1)/$(6).log | head -5; }
endef

# $(1) folder, $(2) modes, $(3) corners, $(4) SDC of the top by mode as a
# shell pattern with MODE in it. Every level alone is timed too, against
# its own constraints, for the comparison.
define flat_sessions
	rm -f $(1)/*.tsv $(1)/*.tsv.part; \
	for mode in $(2); do \
	  for corner in $(3); do \
	    echo "flat-timing: $$mode $$corner"; \
	    $(call flat_session,$(1),$(FLAT_TOP),$$corner,$(subst MODE,$$mode,$(4)),$(subst =, ,$(FLAT_INSTANCES)),flat_$${mode}_$$corner); \
	    for level in $(FLAT_BLOCKS); do \
	      $(call flat_session,$(1),$$level,$$corner,constraints/$$level.$$mode.sdc,,$${level}_$${mode}_$$corner); \
	    done; \
	  done; \
	done
endef

# $(1) folder, $(2) modes, $(3) corners
flat_report = $(PYTHON) checks/flat_report.py --folder $(1) --inputs $(1)/inputs --top $(FLAT_TOP) \
              --modes $(2) --corners $(3) $(foreach pair,$(FLAT_INSTANCES),--partition $(pair)) \
              $(foreach level,$(FLAT_BLOCKS),--budgets $(level)=signoff/$(level).toml) \
              --report $(1)/report.txt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_copy,$(FLAT_DIR),$(FLAT_CORNERS)); \
	 $(call flat_sessions,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS),constraints/$(FLAT_TOP).MODE.sdc); \
	 $(call flat_report,$(FLAT_DIR),$(FLAT_MODES),$(FLAT_CORNERS)); \
	 status=$$?; \
	 [ $$copied -eq 1 ] || echo "flat-timing: inputs are missing, so the check fails"; \
	 [ $$status -eq 0 ] && [ $$copied -eq 1 ]

# The top's functional constraints with the core clock 10% short
# (714 to 643 ps), timed at SS beside the same session on the real
# constraints. The target passes only if the check then fails on setup,
# with the short period read and more failing endpoints than at 714 ps.
FLAT_BAD := $(FLAT_DIR)/bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@sed 's/^\(create_clock -name clk  *-period \)714 /\1643 /' constraints/$(FLAT_TOP).func.sdc \
	  > $(FLAT_BAD)/$(FLAT_TOP).func.sdc
	@changed=$$(diff constraints/$(FLAT_TOP).func.sdc $(FLAT_BAD)/$(FLAT_TOP).func.sdc | grep -c "^>"); \
	 [ $$changed -eq 1 ] || { echo "flat-timing-bad: the patch changed $$changed lines, not 1"; exit 1; }
	@$(call flat_copy,$(FLAT_BAD),SS); \
	 $(call flat_sessions,$(FLAT_BAD),func,SS,$(FLAT_BAD)/$(FLAT_TOP).MODE.sdc); \
	 $(call flat_session,$(FLAT_BAD),$(FLAT_TOP),SS,constraints/$(FLAT_TOP).func.sdc,$(subst =, ,$(FLAT_INSTANCES)),reference_func_SS); \
	 $(call flat_report,$(FLAT_BAD),func,SS) | tee $(FLAT_BAD)/check.log; \
	 status=$${PIPESTATUS[0]}; \
	 short=$$(awk -F'\t' '$$1 == "failing" && $$2 == "setup" { print $$3 }' $(FLAT_BAD)/flat_func_SS.tsv 2>/dev/null); \
	 real=$$(awk -F'\t' '$$1 == "failing" && $$2 == "setup" { print $$3 }' $(FLAT_BAD)/reference_func_SS.tsv 2>/dev/null); \
	 echo "flat-timing-bad: $${short:-no} failing setup endpoints at 643 ps, $${real:-no} at 714 ps"; \
	 [ $$copied -eq 1 ] && [ $$status -ne 0 ] && [ -n "$$short" ] && [ -n "$$real" ] && [ $$short -gt $$real ] \
	 && grep -q "^func SS: setup slack -" $(FLAT_BAD)/check.log \
	 && awk -F'\t' '$$1 == "clock" && $$2 == "clk" && $$3 == 643 { found = 1 } END { exit !found }' $(FLAT_BAD)/flat_func_SS.tsv \
	 && echo "flat-timing-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Budget conformance
# ----------------------------------------------------------------------------

# Every partition pin of every instance, timed flat, against the budget of
# the partition's sign-off configuration, with hold at FF.
OWN_CHECKS += budget-conformance

.PHONY: budget-conformance budget-conformance-bad

# $(1) folder, $(2) modes, $(3) folder of the configurations, $(4) report
budget_check = $(PYTHON) checks/budget_check.py --folder $(1) --modes $(2) \
               $(foreach pair,$(FLAT_INSTANCES),--partition $(pair)) \
               $(foreach level,$(FLAT_BLOCKS),--budgets $(level)=$(3)/$(level).toml) --report $(4)

budget-conformance: flat-timing
	@$(call budget_check,$(FLAT_DIR),$(FLAT_MODES),signoff,$(FLAT_DIR)/budgets.txt)

# The engine's search and configuration inputs given 100 ps less than
# their budget, on the same flat results. The target passes only if the
# check then fails and names that group at an engine instance.
BUDGET_BAD := $(FLAT_DIR)/budgets_bad

budget-conformance-bad:
	@mkdir -p $(BUDGET_BAD)
	@cp signoff/psa_frontend.toml $(BUDGET_BAD)/psa_frontend.toml
	@sed '/^name *= *\["search_valid"/,/^input_ns/ s/^input_ns *= *\[0.0, 0.210\]/input_ns  = [0.0, 0.110]/' \
	  signoff/psa_engine.toml > $(BUDGET_BAD)/psa_engine.toml
	@changed=$$(diff signoff/psa_engine.toml $(BUDGET_BAD)/psa_engine.toml | grep -c "^>"); \
	 [ $$changed -eq 1 ] || { echo "budget-conformance-bad: the patch changed $$changed lines, not 1"; exit 1; }
	@$(call budget_check,$(FLAT_DIR),func,$(BUDGET_BAD),$(BUDGET_BAD)/budgets.txt) > $(BUDGET_BAD)/check.log; \
	 status=$$?; cat $(BUDGET_BAD)/check.log; \
	 [ $$status -ne 0 ] && grep -q "^budget-conformance: func: u_engine[0-3] search_\* (in) at search_" $(BUDGET_BAD)/check.log \
	 && echo "budget-conformance-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Terms of the top's partition-pin paths
# ----------------------------------------------------------------------------

# A report, not a check: the paths of the front end's event inputs that
# run P8 missed, and the worst pin of four budget groups as the budget
# conformance report names it, timed as sign-off times the top (one
# openroad session a corner on sign-off's database and parasitics) and as
# the top's last layout stages time it (laypnr on the final database with
# the layout's extraction and constraints), with the terms of each path
# side by side (checks/path_terms.py). Needs the top's sign-off run and
# the budget conformance report.
TERMS_DIR       ?= build/terms
TERMS_LABEL     ?= this
TERMS_TOOL      ?= openroad
TERMS_EVENTS    := event_data[98] event_data[71] event_data[56]
TERMS_GROUPS    := u_engine3:search_ u_engine1:fill_ u_engine2:cfg_ u_frontend:event_

.PHONY: path-terms path-terms-bad

# $(1) folder of the logs
define terms_sessions
	mkdir -p $(1); \
	paths=""; \
	for port in $(TERMS_EVENTS); do \
	  paths="$$paths $$(echo $$port | tr -d '[]_' | sed 's/eventdata/event/') $$port u_frontend/$$port"; \
	done; \
	for group in $(TERMS_GROUPS); do \
	  instance=$${group%%:*}; prefix=$${group#*:}; \
	  pin=$$(awk -v instance=$$instance -v prefix="$$prefix" \
	    '/^func mode/ { inside = 1 } /^shift mode/ { inside = 0 } \
	     inside && $$1 == instance && $$2 == prefix "*" && $$3 == "in" { print $$8; exit }' $(FLAT_DIR)/budgets.txt); \
	  [ -n "$$pin" ] || { echo "path-terms: no worst pin of $$instance $$prefix* in $(FLAT_DIR)/budgets.txt"; exit 1; }; \
	  paths="$$paths $${prefix%_} - $$instance/$$pin"; \
	done; \
	echo "$$paths" > $(1)/paths.txt; \
	for corner in SS TT FF; do \
	  TERMS_CORNER=$$corner TERMS_BUILD=$(CURDIR)/build TERMS_ROOT=$(CURDIR) \
	  TERMS_SIGNOFF=$(CURDIR)/build/psa_locator/signoff TERMS_PATHS="$$paths" \
	    timeout $(FLAT_TIMEOUT) $(TERMS_TOOL) -no_splash -exit checks/path_terms_signoff.tcl \
	    > $(1)/terms_$$corner.log 2>&1 || { echo "path-terms: the $$corner session failed, see $(1)/terms_$$corner.log"; exit 1; }; \
	done; \
	$(call pnr_env,psa_locator) BUILD_DIR=$(CURDIR)/$(1)/scratch CORNERS="slow fast" \
	  TERMS_ROOT=$(CURDIR) TERMS_ODB=$(CURDIR)/build/psa_locator/final.odb \
	  TERMS_HOOK=$(CURDIR)/tools/pnr_corners.tcl TERMS_PATHS="$$paths" \
	  timeout $(FLAT_TIMEOUT) $(PNR_TOOL) -threads $(FLAT_THREADS) -exit checks/path_terms_layout.tcl \
	  > $(1)/layout.log 2>&1 || { echo "path-terms: the layout session failed, see $(1)/layout.log"; exit 1; }
endef

path-terms:
	@$(call terms_sessions,$(TERMS_DIR))
	@$(PYTHON) checks/path_terms.py --run $(TERMS_LABEL)=$(TERMS_DIR) --report $(TERMS_DIR)/report.txt

# The report's reader on a copy of the logs whose slow-corner log is cut
# in the middle of a path. It passes only if the reader then fails and
# names that log.
path-terms-bad:
	@rm -rf $(TERMS_DIR)/bad; mkdir -p $(TERMS_DIR)/bad
	@for file in terms_TT.log terms_FF.log layout.log; do cp $(TERMS_DIR)/$$file $(TERMS_DIR)/bad/; done
	@awk '/^TERMS end/ && ++ends == 2 { exit } { print }' $(TERMS_DIR)/terms_SS.log > $(TERMS_DIR)/bad/terms_SS.log
	@$(PYTHON) checks/path_terms.py --run bad=$(TERMS_DIR)/bad --report $(TERMS_DIR)/bad/report.txt \
	   > $(TERMS_DIR)/bad/check.log 2>&1; \
	 status=$$?; cat $(TERMS_DIR)/bad/check.log; \
	 [ $$status -ne 0 ] && grep -q "terms_SS.log" $(TERMS_DIR)/bad/check.log \
	 && echo "path-terms-bad: the reader failed as expected"
