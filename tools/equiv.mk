# ============================================================================
# equiv.mk : equivalence of each level's netlist with its RTL
# ============================================================================

EQUIV_TOOL ?= eqcheck
EQUIV_WALL ?= 1800

# The layout flow may point these at its last netlist.
EQUIV_NETLIST_psa_engine   ?= build/psa_engine/synth.v
EQUIV_NETLIST_psa_frontend ?= build/psa_frontend/synth.v
EQUIV_NETLIST_psa_locator  ?= build/psa_locator/synth.v

EQUIV_CLOCKS_psa_engine    := 'clk'
EQUIV_CLOCKS_psa_frontend  := 'clk'
EQUIV_CLOCKS_psa_locator   := 'clk', 'reg_clk'

# With two clocks the glitch and crossing rules are off, so the crossings
# rest on the crossing check of sign-off.
EQUIV_EXTRA_psa_locator    := control_rule: off

empty :=
space := $(empty) $(empty)
comma := ,
equiv_quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(1),'$(file)')))

.PHONY: equiv equiv-engine equiv-frontend equiv-top

equiv: equiv-engine equiv-frontend equiv-top
equiv-engine:   build/psa_engine/equiv/eqcheck.log
equiv-frontend: build/psa_frontend/equiv/eqcheck.log
equiv-top:      build/psa_locator/equiv/eqcheck.log

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder behind build, with its inputs in in/.
# The reference is written with the same libraries and black boxes as
# the netlist, and the hints come from the stages of the same run.
EQUIV_LOGS := build/psa_engine/equiv/eqcheck.log build/psa_frontend/equiv/eqcheck.log build/psa_locator/equiv/eqcheck.log

$(EQUIV_LOGS): build/%/equiv/eqcheck.log: $$(EQUIV_NETLIST_$$*) tools/equiv.mk
	@echo "equivalence: $(EQUIV_NETLIST_$*) against the RTL of $*"
	@set -e; \
	 work=$$(realpath build/$*)/equiv; \
	 rm -rf $$work; \
	 mkdir -p $$work/in; \
	 gatesyn ref --top $* \
	   $(foreach lib,$(SYNTH_LIBS) $(SYNTH_SRAM_LIBS),--lib $(lib)) \
	   $(foreach box,$(SYNTH_BLACKBOXES_$*),--blackbox $(box)) \
	   --findings $$work/findings.txt \
	   -o $$work/in/reference.v $(call design_files,$*) > $$work/reference.log 2>&1 \
	   || { tail -20 $$work/reference.log; exit 1; }; \
	 cp $(EQUIV_NETLIST_$*) $$work/in/netlist.v; \
	 cp -r build/$*/synth_stages $$work/in/stages; \
	 { echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: $*"; \
	   echo "verilog_design2_top: $*"; \
	   echo "liberty_files: [$(call equiv_quoted,$(SYNTH_LIBS) $(SYNTH_SRAM_LIBS))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQUIV_CLOCKS_$*)]"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "report_json: report.json"; \
	   $(if $(EQUIV_EXTRA_$*),echo "$(EQUIV_EXTRA_$*)";) \
	 } > $$work/job.yaml; \
	 cd $$work; \
	 $(EQUIV_TOOL) --config job.yaml > eqcheck.run.log 2>&1 \
	   || { tail -5 eqcheck.run.log; exit 1; }; \
	 grep -m1 "Verdict" eqcheck.run.log; \
	 mv eqcheck.run.log eqcheck.log
