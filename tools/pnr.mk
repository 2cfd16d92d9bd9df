# ============================================================================
# pnr.mk : floorplan, placement and layout checks with laypnr
# ============================================================================

PNR_TOOL          ?= laypnr
PNR_THREADS       ?= 8
PNR_CHECK_THREADS ?= 4
IMAGE_TOOL        ?= openroad

FLOW_SCRIPTS      := $(wildcard flow/*.tcl)
PARTITIONS        := psa_engine psa_frontend
BLOCK_LEFS        := $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level).lef)
BLOCK_LIBS        := $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level)_slow.lib)

# Every step reads its level, folder and constraints from the environment.
pnr_env = LEVEL=$(1) BUILD_DIR=$(CURDIR)/build/$(1) \
          SDC=$(CURDIR)/constraints/$(1).func.sdc \
          PLACE_HOOK=$(CURDIR)/tools/pnr_place.tcl \
          BLOCK_LEFS="$(if $(filter psa_locator,$(1)),$(BLOCK_LEFS))" \
          BLOCK_LIBS="$(if $(filter psa_locator,$(1)),$(BLOCK_LIBS))"

# $(1) level, $(2) script, $(3) log, $(4) threads, $(5) corner (slow if empty)
define run_pnr
	@echo "layout: $(notdir $(2)) for $(1)"
	@$(call pnr_env,$(1)) NETLIST=$(CURDIR)/build/$(1)/synth.v CORNER=$(or $(5),slow) \
	 $(PNR_TOOL) -threads $(4) -exit $(2) > build/$(1)/$(3) 2>&1 \
	 || { tail -20 build/$(1)/$(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

.PHONY: layout floorplan-engine floorplan-frontend floorplan-top \
        place-engine place-frontend place-top

layout: place-engine place-frontend place-top

floorplan-engine:   build/psa_engine/floorplan.odb
floorplan-frontend: build/psa_frontend/floorplan.odb
floorplan-top:      build/psa_locator/floorplan.odb
place-engine:       build/psa_engine/placed.png   build/psa_engine/psa_engine.lef
place-frontend:     build/psa_frontend/placed.png build/psa_frontend/psa_frontend.lef
place-top:          build/psa_locator/placed.png

build/%/floorplan.odb: build/%/synth.v $(FLOW_SCRIPTS) tools/pnr.mk
	$(call run_pnr,$*,flow/floorplan.tcl,floorplan.log,$(PNR_THREADS))

build/%/placed.odb: build/%/floorplan.odb constraints/%.func.sdc tools/pnr_place.tcl
	$(call run_pnr,$*,flow/place.tcl,place.log,$(PNR_THREADS))
	@grep -h "^worst slack\|^tns\|^Design area" build/$*/place.log

build/%/placed.def: build/%/placed.odb
	@test -f $@

# Databases and DEFs are results of their own, kept for the checks and the
# next stage, never removed as intermediates.
.SECONDARY: $(foreach level,psa_engine psa_frontend psa_locator,build/$(level)/floorplan.odb build/$(level)/placed.odb build/$(level)/placed.def)

build/%/placed.png: build/%/placed.def flow/image.tcl
	@$(call pnr_env,$*) IMAGE_DEF=$(CURDIR)/$< IMAGE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	 $(IMAGE_TOOL) -no_init -exit flow/image.tcl > build/$*/image.log 2>&1 \
	 || { tail -5 build/$*/image.log; exit 1; }

# The top places the partitions from their abstracts and times them by
# their slow-corner views; sign-off reads all three corners.
define partition_views
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typical.lib build/$(1)/$(1)_fast.lib &: build/$(1)/placed.odb flow/abstract.tcl
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_slow.log,$(PNR_THREADS),slow)
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_typical.log,$(PNR_THREADS),typical)
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_fast.log,$(PNR_THREADS),fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

build/psa_locator/floorplan.odb: $(BLOCK_LEFS) $(BLOCK_LIBS)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan floorplan-check check-floorplan-bad

OWN_CHECKS += check-floorplan

# $(1) level; the log keeps the check's own lines
check_level = $(call pnr_env,$(1)) CHECK_DEF=$(CURDIR)/build/$(1)/placed.def \
              $(PNR_TOOL) -threads $(PNR_CHECK_THREADS) -exit flow/check_floorplan.tcl 2>&1 \
              | grep -v "^read \|^\[INFO\|generated-by" | tee build/$(1)/check_floorplan.log; \
              [ $${PIPESTATUS[0]} -eq 0 ] || failed=1;

check-floorplan:
	@failed=0; \
	$(foreach level,psa_engine psa_frontend psa_locator,$(call check_level,$(level))) \
	exit $$failed

floorplan-check: check-floorplan

# The same check on the engine with flow/check_floorplan_bad.tcl applied,
# which breaks a pair, a halo, the layer setting and a chain. It passes
# only when the check fails on each of the four.
check-floorplan-bad:
	@mkdir -p build/psa_engine/check_bad
	@$(call pnr_env,psa_engine) BUILD_DIR=$(CURDIR)/build/psa_engine/check_bad \
	 CHECK_DEF=$(CURDIR)/build/psa_engine/placed.def CHECK_MUTATION=$(CURDIR)/flow/check_floorplan_bad.tcl \
	 $(PNR_TOOL) -threads $(PNR_CHECK_THREADS) -exit flow/check_floorplan.tcl \
	 > build/psa_engine/check_bad/check.log 2>&1; \
	 status=$$?; grep "^FAIL" build/psa_engine/check_bad/check.log; \
	 [ $$status -ne 0 ] \
	 && grep -q "is not in exactly one mirrored pair" build/psa_engine/check_bad/check.log \
	 && grep -q "within a macro halo" build/psa_engine/check_bad/check.log \
	 && grep -q "routes psa_engine up to M7" build/psa_engine/check_bad/check.log \
	 && grep -q "does not reach scan_out" build/psa_engine/check_bad/check.log \
	 && echo "check-floorplan-bad: the check failed as expected"
