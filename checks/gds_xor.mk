# ============================================================================
# gds_xor.mk : layer XOR of GDS files against the release
# ============================================================================

GDS_PYTHON          ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
FLOW_HOME           ?= /opt/orfs/flow
GDS_XOR_THREADS     ?= 4

# GDS_XOR_BUILD=... judges the GDS of another build folder.
GDS_XOR_BUILD       ?= build
GDS_XOR_DIR         ?= build/checks/gds_xor
GDS_BASE_DIR        ?= build/gds_base

GDS_XOR_LEVELS      := psa_engine psa_frontend psa_locator
GDS_XOR_PARTITIONS  := psa_engine psa_frontend
GDS_XOR_TOP         := psa_locator
GDS_XOR_BAD_LEVEL   := psa_engine
GDS_XOR_EDIT_LAYER  := 30/0

OWN_CHECKS          += gds-xor-release

.PHONY: gds-xor gds-base gds-xor-bad gds-xor-release

gds_xor  = FLOW_HOME=$(FLOW_HOME) $(GDS_PYTHON) checks/gds_xor.py --threads $(GDS_XOR_THREADS) $(1)
gds_edit = $(GDS_PYTHON) checks/gds_edit.py $(1)

# $(1) name of the case, $(2) arguments of the check. Sets status and
# prints the verdict.
define gds_xor_case
	$(call gds_xor,$(2) --report $(GDS_XOR_DIR)/$(1).log) > /dev/null; \
	status=$$?; tail -n 1 $(GDS_XOR_DIR)/$(1).log
endef

# $(1) level. A copy with one wire on the edit layer longer must pass with
# that layer alone differing.
define gds_metal_case
	base=$(GDS_XOR_BUILD)/$(1)/final.gds; copy=$(GDS_XOR_DIR)/$(1)_metal.gds; \
	$(call gds_edit,--metal-edit --layer $(GDS_XOR_EDIT_LAYER) $$base $$copy) || failed=1; \
	$(call gds_xor_case,$(1)_metal,--base $$base --new $$copy); \
	[ $$status -eq 0 ] \
	&& grep -q "^PASS only metal layers differ: $(GDS_XOR_EDIT_LAYER) [^,]*$$" $(GDS_XOR_DIR)/$(1)_metal.log \
	|| failed=1
endef

# ----------------------------------------------------------------------------
# Two files
# ----------------------------------------------------------------------------

gds-xor:
	@[ -n "$(BASE)" ] && [ -n "$(NEW)" ] || { echo "gds-xor: give BASE=file and NEW=file"; exit 2; }
	@$(call gds_xor,--base $(BASE) --new $(NEW) $(if $(TOP),--top $(TOP)) $(if $(REPORT),--report $(REPORT)))

# ----------------------------------------------------------------------------
# Record of the release
# ----------------------------------------------------------------------------

# The GDS files are never committed, so a run record keeps their md5, top
# cell, shape counts by layer and the layers a metal-only change may alter.
gds-base:
	@mkdir -p $(GDS_BASE_DIR)
	@failed=0; \
	 for level in $(GDS_XOR_LEVELS); do \
	   if $(call gds_xor,--base $(GDS_XOR_BUILD)/$$level/final.gds --report $(GDS_BASE_DIR)/$$level.txt) > /dev/null; then \
	     echo "gds-base: $(GDS_BASE_DIR)/$$level.txt"; \
	   else \
	     tail -n 1 $(GDS_BASE_DIR)/$$level.txt; failed=1; \
	   fi; \
	 done; \
	 exit $$failed

# ----------------------------------------------------------------------------
# Bad input and the release
# ----------------------------------------------------------------------------

# The engine against its metal copy must show M3 alone, against itself
# nothing, and against a copy with one inverter moved by 2.16 um a failure
# on base layers.
gds-xor-bad:
	@mkdir -p $(GDS_XOR_DIR)
	@failed=0; \
	 $(call gds_metal_case,$(GDS_XOR_BAD_LEVEL)); \
	 base=$(GDS_XOR_BUILD)/$(GDS_XOR_BAD_LEVEL)/final.gds; \
	 $(call gds_xor_case,$(GDS_XOR_BAD_LEVEL)_same,--base $$base --new $$base); \
	 [ $$status -eq 0 ] && grep -qx "PASS no layer differs" $(GDS_XOR_DIR)/$(GDS_XOR_BAD_LEVEL)_same.log || failed=1; \
	 moved=$(GDS_XOR_DIR)/$(GDS_XOR_BAD_LEVEL)_moved.gds; \
	 $(call gds_edit,--move-cell $$base $$moved) || failed=1; \
	 $(call gds_xor_case,$(GDS_XOR_BAD_LEVEL)_moved,--base $$base --new $$moved); \
	 [ $$status -eq 1 ] && grep -q "^FAIL base layers differ: " $(GDS_XOR_DIR)/$(GDS_XOR_BAD_LEVEL)_moved.log || failed=1; \
	 [ $$failed -eq 0 ] && echo "gds-xor-bad: the check failed as expected on the moved cell"

# Every level gets the metal case, and each partition must be the same as
# its copy inside the top.
gds-xor-release:
	@mkdir -p $(GDS_XOR_DIR)
	@failed=0; \
	 $(foreach level,$(GDS_XOR_LEVELS),$(call gds_metal_case,$(level));) \
	 top=$(GDS_XOR_BUILD)/$(GDS_XOR_TOP)/final.gds; \
	 for level in $(GDS_XOR_PARTITIONS); do \
	   $(call gds_xor_case,$${level}_in_top,--top $$level --base $(GDS_XOR_BUILD)/$$level/final.gds --new $$top); \
	   [ $$status -eq 0 ] && grep -qx "PASS no layer differs" $(GDS_XOR_DIR)/$${level}_in_top.log || failed=1; \
	 done; \
	 [ $$failed -eq 0 ] && echo "gds-xor-release: every level passed with M3 alone changed, the partitions match the top"
