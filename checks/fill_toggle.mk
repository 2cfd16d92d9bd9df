# ============================================================================
# fill_toggle.mk : fill data toggle over the top's bench runs
# ============================================================================

PYTHON           ?= python3

OWN_CHECKS       += fill-toggle

.PHONY: fill-toggle fill-toggle-bad

# The bench logs of the top's sign-off run by default. FILL_TOGGLE_RUNS=
# build/psa_locator/bench/bench judges those of make test-bench instead.
FILL_TOGGLE_RUNS ?= build/psa_locator/signoff/bench
FILL_TOGGLE_BAD  ?= build/checks/fill_toggle_bad

fill-toggle:
	@$(PYTHON) checks/fill_toggle.py --design designs/psa_locator.json $(FILL_TOGGLE_RUNS)

# A copy of the logs in which engine 0's bank 0 never saw a 1 in macro 5 and
# the registers run left no log. The target passes only if the check then
# fails on both.
fill-toggle-bad:
	@rm -rf $(FILL_TOGGLE_BAD) && mkdir -p $(FILL_TOGGLE_BAD)
	@for log in $(FILL_TOGGLE_RUNS)/run.*.log; do \
	  sed 's/^\(FILL_TOGGLE engine 0 bank 0 macro 5 zero [0-9a-f]* one \)[0-9a-f]*/\100000000000000000000000000000000/' \
	    "$$log" > "$(FILL_TOGGLE_BAD)/$$(basename "$$log")"; \
	done
	@rm -f "$(FILL_TOGGLE_BAD)/run.test=registers.log"
	@$(PYTHON) checks/fill_toggle.py --design designs/psa_locator.json $(FILL_TOGGLE_BAD) \
	  > $(FILL_TOGGLE_BAD)/check.log; \
	 status=$$?; grep "^FAIL\|^fill-toggle" $(FILL_TOGGLE_BAD)/check.log; \
	 [ $$status -eq 1 ] \
	 && grep -q "^FAIL engine 0 bank 0 macro 5: " $(FILL_TOGGLE_BAD)/check.log \
	 && grep -q "^FAIL run test=registers: no log" $(FILL_TOGGLE_BAD)/check.log \
	 && echo "fill-toggle-bad: the check failed as expected"
