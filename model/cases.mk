# ============================================================================
# cases.mk : regenerate the test cases from the reference model
# ============================================================================

PYTHON       ?= python3
CASE_DIR     := tests/cases
CASE_NAMES   := basic workload twohit lowenergy edges weights malformed
CASE_KINDS   := events results config
CASE_FILES   := $(foreach name,$(CASE_NAMES),$(foreach kind,$(CASE_KINDS),$(CASE_DIR)/$(name).$(kind).hex))
MODEL_BUILD  := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache $(PYTHON)

.PHONY: cases

cases: $(CASE_FILES)

$(CASE_FILES) &: model/make_cases.py model/psa_model.py
	$(MODEL_PYTHON) model/make_cases.py --out $(CASE_DIR)

