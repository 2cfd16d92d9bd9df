# ============================================================================
# pnr.mk : floorplan to GDS, views and layout checks with laypnr
# ============================================================================

PNR_TOOL          ?= laypnr
PNR_THREADS       ?= 8
PNR_CHECK_THREADS ?= 4
IMAGE_TOOL        ?= openroad
GDS_TOOL          ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

PARTITIONS        := psa_engine psa_frontend
LAYOUT_LEVELS     := psa_engine psa_frontend psa_locator
BLOCK_LEFS        := $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level).lef)
BLOCK_LIBS        := $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/$(level)_slow.lib)
BLOCK_VIEWS       := $(foreach level,$(PARTITIONS),$(foreach corner,slow typical fast,build/$(level)/$(level)_$(corner).lib build/$(level)/$(level)_$(corner).clock) build/$(level)/$(level).lef)
BLOCK_GDS         := $(foreach level,$(PARTITIONS),$(CURDIR)/build/$(level)/final.gds)

# Every step reads its level, folder and constraints from the environment.
# The top's layout adds its side of the partitions' port budgets to its
# functional constraints.
LAYOUT_SDC        = constraints/$(1).$(if $(filter psa_locator,$(1)),layout,func).sdc
BUDGET_INPUTS     := constraints/psa_locator.layout.sdc constraints/psa_locator.budgets.sdc \
                     $(foreach level,$(PARTITIONS),constraints/$(level).func.sdc build/$(level)/$(level)_slow.clock)

pnr_env = LEVEL=$(1) BUILD_DIR=$(CURDIR)/build/$(1) \
          SDC=$(CURDIR)/$(call LAYOUT_SDC,$(1)) \
          PLACE_HOOK=$(CURDIR)/tools/pnr_place.tcl \
          BLOCK_LEFS="$(if $(filter psa_locator,$(1)),$(BLOCK_LEFS))" \
          BLOCK_LIBS="$(if $(filter psa_locator,$(1)),$(BLOCK_LIBS))"

# $(1) level, $(2) script, $(3) log, $(4) threads, $(5) corners (slow if empty)
define run_pnr
	@echo "layout: $(notdir $(2)) for $(1)"
	@$(call pnr_env,$(1)) NETLIST=$(CURDIR)/build/$(1)/synth.v CORNERS="$(or $(5),slow)" CORNER=$(firstword $(or $(5),slow)) \
	 STAGE_HOOK=$(CURDIR)/tools/pnr_$(basename $(notdir $(2))).tcl \
	 $(PNR_TOOL) -threads $(4) -exit $(2) > build/$(1)/$(3) 2>&1 \
	 || { tail -20 build/$(1)/$(3); exit 1; }
endef

# A stage is redone when the content of its inputs changes, not their
# dates: each stage keeps the checksums of its inputs in a stamp that is
# rewritten only when one of them differs.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

COMMON_INPUTS    := flow/settings.tcl flow/setup.tcl
FLOORPLAN_INPUTS  = $(COMMON_INPUTS) flow/floorplan.tcl flow/floorplan_$*.tcl flow/pdn_partition.tcl \
                    flow/pdn_top.tcl flow/scan_replace.tcl build/$*/synth.v \
                    $(if $(filter psa_locator,$*),$(BLOCK_VIEWS))
PLACE_INPUTS      = $(COMMON_INPUTS) flow/place.tcl $(wildcard flow/place_$*.tcl) flow/scan_stitch.tcl flow/spares.tcl tools/pnr_place.tcl \
                    constraints/$*.func.sdc build/$*/floorplan.odb $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))
ROUTE_INPUTS     := $(COMMON_INPUTS) flow/settings_route.tcl
CTS_INPUTS        = $(ROUTE_INPUTS) flow/cts.tcl $(wildcard flow/cts_$*.tcl) tools/pnr_cts.tcl tools/pnr_corners.tcl constraints/$*.func.sdc build/$*/placed.odb \
                    $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))
GROUTE_INPUTS     = $(ROUTE_INPUTS) flow/groute.tcl tools/pnr_groute.tcl tools/pnr_corners.tcl tools/pnr_clock.tcl constraints/$*.func.sdc build/$*/cts.odb \
                    $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))
DROUTE_INPUTS     = $(ROUTE_INPUTS) flow/droute.tcl tools/pnr_droute.tcl tools/pnr_corners.tcl tools/pnr_clock.tcl constraints/$*.func.sdc build/$*/groute.odb \
                    $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))
FINAL_INPUTS      = $(ROUTE_INPUTS) flow/repair.tcl flow/final.tcl $(wildcard flow/final_$*.tcl) tools/pnr_final.tcl tools/pnr_corners.tcl tools/pnr_clock.tcl constraints/$*.func.sdc build/$*/routed.odb \
                    $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))
RECOVER_INPUTS    = $(ROUTE_INPUTS) flow/recover.tcl tools/pnr_recover.tcl tools/pnr_corners.tcl constraints/$*.func.sdc build/$*/repaired.odb \
                    $(if $(filter psa_locator,$*),$(BUDGET_INPUTS))

build/%/floorplan.stamp: FORCE | build/%/synth.v
	$(call stamp,$(FLOORPLAN_INPUTS))
build/%/place.stamp: build/%/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
build/%/cts.stamp: build/%/placed.odb FORCE
	$(call stamp,$(CTS_INPUTS))
build/%/groute.stamp: build/%/cts.odb FORCE
	$(call stamp,$(GROUTE_INPUTS))
build/%/droute.stamp: build/%/groute.odb FORCE
	$(call stamp,$(DROUTE_INPUTS))
build/%/final.stamp: build/%/routed.odb FORCE
	$(call stamp,$(FINAL_INPUTS))
build/%/recover.stamp: build/%/repaired.odb FORCE
	$(call stamp,$(RECOVER_INPUTS))

build/psa_locator/floorplan.stamp: $(BLOCK_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: layout floorplan-engine floorplan-frontend floorplan-top \
        place-engine place-frontend place-top route-engine route-frontend route-top \
        gds-engine gds-frontend gds-top

layout: gds-engine gds-frontend gds-top

floorplan-engine:   build/psa_engine/floorplan.odb
floorplan-frontend: build/psa_frontend/floorplan.odb
floorplan-top:      build/psa_locator/floorplan.odb
place-engine:       build/psa_engine/placed.png
place-frontend:     build/psa_frontend/placed.png
place-top:          build/psa_locator/placed.png
route-engine:       build/psa_engine/final.def
route-frontend:     build/psa_frontend/final.def
route-top:          build/psa_locator/final.def
gds-engine:         build/psa_engine/final.gds   build/psa_engine/final.png   $(filter build/psa_engine/%,$(BLOCK_VIEWS))
gds-frontend:       build/psa_frontend/final.gds build/psa_frontend/final.png $(filter build/psa_frontend/%,$(BLOCK_VIEWS))
gds-top:            build/psa_locator/final.gds  build/psa_locator/final.png

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run_pnr,$*,flow/floorplan.tcl,floorplan.log,$(PNR_THREADS))

build/%/placed.odb: build/%/place.stamp
	$(call run_pnr,$*,flow/place.tcl,place.log,$(PNR_THREADS))
	@grep -h "^worst slack\|^tns\|^Design area" build/$*/place.log

build/%/cts.odb: build/%/cts.stamp
	$(call run_pnr,$*,flow/cts.tcl,cts.log,$(PNR_THREADS),slow fast)
	@grep -h "^worst slack\|^tns\|^Design area" build/$*/cts.log

build/%/groute.odb: build/%/groute.stamp
	$(call run_pnr,$*,flow/groute.tcl,groute.log,$(PNR_THREADS),slow fast)
	@grep -h "^worst slack\|^tns\|^Design area\|overflow" build/$*/groute.log | tail -8

build/%/routed.odb: build/%/droute.stamp
	$(call run_pnr,$*,flow/droute.tcl,droute.log,$(PNR_THREADS),slow fast)
	@grep -h "^worst slack\|^tns\|^Design area\|violations" build/$*/droute.log | tail -8

build/%/repaired.odb: build/%/final.stamp
	$(call run_pnr,$*,flow/final.tcl,final.log,$(PNR_THREADS),slow fast)
	@grep -h "^worst slack\|^tns\|^Design area\|violations" build/$*/final.log | tail -8

# Threshold-voltage recovery loads the typical corner as well, for its
# leakage.
build/%/final.odb build/%/final.def build/%/final.v &: build/%/recover.stamp
	$(call run_pnr,$*,flow/recover.tcl,recover.log,$(PNR_THREADS),slow fast typical)
	@grep -h "^slvt_share\|^leakage_typical_\(before\|after\)\|^setup_slow\|^hold_fast\|^swapped\|^router_violations" build/$*/recover.rpt

build/%/placed.def: build/%/placed.odb
	@test -f $@

# Databases and DEFs are results of their own, kept for the checks and the
# next stage, never removed as intermediates.
.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,floorplan placed cts groute routed repaired final,build/$(level)/$(stage).odb) \
              build/$(level)/placed.def build/$(level)/final.def build/$(level)/final.v \
              $(foreach stage,floorplan place cts groute droute final recover,build/$(level)/$(stage).stamp))

# ----------------------------------------------------------------------------
# GDS and pictures
# ----------------------------------------------------------------------------

build/psa_engine/final.gds build/psa_frontend/final.gds: build/%/final.gds: build/%/final.def flow/gds.py
	@echo "layout: GDS of $*"
	@GDS_DEF=$(CURDIR)/$< GDS_OUT=$(CURDIR)/$@ $(GDS_TOOL) flow/gds.py > build/$*/gds.log 2>&1 \
	 || { tail -5 build/$*/gds.log; exit 1; }

build/psa_locator/final.gds: build/psa_locator/final.def flow/gds.py $(patsubst $(CURDIR)/%,%,$(BLOCK_GDS))
	@echo "layout: GDS of psa_locator"
	@GDS_DEF=$(CURDIR)/$< GDS_OUT=$(CURDIR)/$@ BLOCK_LEFS="$(BLOCK_LEFS)" BLOCK_GDS="$(BLOCK_GDS)" \
	 $(GDS_TOOL) flow/gds.py > build/psa_locator/gds.log 2>&1 \
	 || { tail -5 build/psa_locator/gds.log; exit 1; }

build/%/placed.png: build/%/placed.def flow/image.tcl
	@$(call pnr_env,$*) IMAGE_DEF=$(CURDIR)/$< IMAGE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	 $(IMAGE_TOOL) -no_init -exit flow/image.tcl > build/$*/image.log 2>&1 \
	 || { tail -5 build/$*/image.log; exit 1; }

build/%/final.png: build/%/final.def flow/image.tcl
	@$(call pnr_env,$*) IMAGE_DEF=$(CURDIR)/$< IMAGE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	 $(IMAGE_TOOL) -no_init -exit flow/image.tcl > build/$*/image_final.log 2>&1 \
	 || { tail -5 build/$*/image_final.log; exit 1; }

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top places the partitions from their abstracts and times them by
# their views. Each corner's view is written in a session of its own.
define partition_views
build/$(1)/$(1).lef $(foreach corner,slow typical fast,build/$(1)/$(1)_$(corner).lib build/$(1)/$(1)_$(corner).clock) &: build/$(1)/final.odb flow/abstract.tcl
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_slow.log,$(PNR_THREADS),slow)
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_typical.log,$(PNR_THREADS),typical)
	$$(call run_pnr,$(1),flow/abstract.tcl,abstract_fast.log,$(PNR_THREADS),fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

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
	$(foreach level,$(LAYOUT_LEVELS),$(call check_level,$(level))) \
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
