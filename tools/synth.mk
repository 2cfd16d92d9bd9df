# ============================================================================
# synth.mk : synthesis of each level with gatesyn
# ============================================================================

SYNTH_TOOL     ?= gatesyn
SYNTH_THREADS  ?= 4
PYTHON         ?= python3

FLOW_HOME      ?= /opt/orfs/flow
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner only. LVT comes first, so it gives the units; RVT is needed
# for the port driver that the constraints name. SLVT is left out until a
# level misses its clock on the other two.
SYNTH_VT       ?= L R
synth_vt_libs   = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SYNTH_LIBS     := $(foreach vt,$(SYNTH_VT),$(call synth_vt_libs,$(vt)))
SYNTH_SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
                   $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# DFFHQx4 has no scan twin, the scan flops are swapped in after the
# floorplan, and the fractional drives are the platform's own exclusions.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The top is built with its partitions as black boxes and without their
# timing views, so that its netlist does not depend on their layout. Layout
# times the spine against the views.
SYNTH_BLACKBOXES_psa_engine   :=
SYNTH_BLACKBOXES_psa_frontend :=
SYNTH_BLACKBOXES_psa_locator  := psa_engine psa_frontend

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# $(1) top, $(2) output folder, $(3) sources, $(4) macro Liberty, $(5) black boxes
define run_synthesis
	@mkdir -p $(2)
	@echo "synthesis: $(1) in $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	 SYNTH_FILES="$(3)" \
	 SYNTH_LIBS="$(SYNTH_LIBS)" \
	 SYNTH_MACRO_LIBS="$(4)" \
	 SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	 SYNTH_BLACKBOXES="$(5)" \
	 SYNTH_SDC=constraints/$(1).func.sdc \
	 SYNTH_SDC_DIR=/opt/signoff \
	 $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	 || { tail -20 $(2)/synth.log; exit 1; }
	@cat $(2)/synth_cells.txt
	@grep -h "FLOW-040" $(2)/synth.log
endef

.PHONY: synth synth-engine synth-frontend synth-top synth-engine-lanes

SYNTH_NETLISTS := build/psa_engine/synth.v build/psa_frontend/synth.v build/psa_locator/synth.v

synth: synth-engine synth-frontend synth-top
synth-engine:   build/psa_engine/synth.v
synth-frontend: build/psa_frontend/synth.v
synth-top:      build/psa_locator/synth.v

.SECONDEXPANSION:
$(SYNTH_NETLISTS): build/%/synth.v: $$(call design_files,$$*) designs/%.json constraints/%.func.sdc tools/synth.tcl tools/synth.mk
	$(call run_synthesis,$*,$(@D),$(call design_files,$*),$(SYNTH_SRAM_LIBS),$(SYNTH_BLACKBOXES_$*))

# ----------------------------------------------------------------------------
# Engine size trials
# ----------------------------------------------------------------------------

# synth-engine-lanes builds the engine once for each value of SYNTH_LANES,
# from a copy of the package, so the RTL stays as it is.
SYNTH_LANES ?= 16 24 32

synth-engine-lanes: $(foreach lanes,$(SYNTH_LANES),build/psa_engine/lanes$(lanes)/synth.v)

.SECONDARY: $(foreach lanes,$(SYNTH_LANES),build/psa_engine/lanes$(lanes)/psa_pkg.sv)

build/psa_engine/lanes%/psa_pkg.sv: rtl/psa_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(localparam int LANES +=) *[0-9]+;/\1 $*;/' $< > $@
	grep -q "LANES *= $*;" $@

build/psa_engine/lanes%/synth.v: build/psa_engine/lanes%/psa_pkg.sv $$(call design_files,psa_engine) constraints/psa_engine.func.sdc tools/synth.tcl
	$(call run_synthesis,psa_engine,$(@D),$< $(filter-out rtl/psa_pkg.sv,$(call design_files,psa_engine)),$(SYNTH_SRAM_LIBS),)
