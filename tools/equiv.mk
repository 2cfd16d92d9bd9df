# ============================================================================
# equiv.mk : equivalence of each level's netlist with its RTL
# ============================================================================

EQUIV_TOOL ?= eqcheck
EQUIV_WALL ?= 1800
EQUIV_OUT  ?= build

# The layout flow may point these at its last netlist.
EQUIV_NETLIST_psa_engine   ?= build/psa_engine/synth.v
EQUIV_NETLIST_psa_frontend ?= build/psa_frontend/synth.v
EQUIV_NETLIST_psa_locator  ?= build/psa_locator/synth.v

EQUIV_HINTS_psa_engine     ?= build/psa_engine/synth_stages
EQUIV_HINTS_psa_frontend   ?= build/psa_frontend/synth_stages
EQUIV_HINTS_psa_locator    ?= build/psa_locator/synth_stages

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

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder behind the build link, with its inputs in
# in/. The reference is written with the same libraries and black boxes as
# the netlist, and the hints come from the stages of the synthesis run.
# The shell is left in the working folder with job.yaml written.
#
# $(1) level, $(2) working folder, $(3) netlist, $(4) libraries,
# $(5) options of the reference, $(6) lines added to the job, each quoted
define equiv_prepare
	 mkdir -p $(dir $(2)); \
	 work=$$(realpath $(dir $(2)))/$(notdir $(2)); \
	 rm -rf $$work; \
	 mkdir -p $$work/in; \
	 gatesyn ref --top $(1) \
	   $(foreach lib,$(4),--lib $(lib)) \
	   $(foreach box,$(SYNTH_BLACKBOXES_$(1)),--blackbox $(box)) \
	   $(5) \
	   --findings $$work/findings.txt \
	   -o $$work/in/reference.v $(call design_files,$(1)) > $$work/reference.log 2>&1 \
	   || { tail -20 $$work/reference.log; exit 1; }; \
	 cp $(3) $$work/in/netlist.v; \
	 cp -r $(EQUIV_HINTS_$(1)) $$work/in/stages; \
	 { echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(call equiv_quoted,$(4))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: dont_care"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(SYNTH_THREADS)"; \
	   echo "report_json: report.json"; \
	   $(if $(EQUIV_EXTRA_$(1)),echo "$(EQUIV_EXTRA_$(1))";) \
	   printf '%s\n' $(6); \
	 } > $$work/job.yaml; \
	 cd $$work
endef

# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-engine equiv-frontend equiv-top

equiv: equiv-engine equiv-frontend equiv-top
equiv-engine:   $(EQUIV_OUT)/psa_engine/equiv/eqcheck.log
equiv-frontend: $(EQUIV_OUT)/psa_frontend/equiv/eqcheck.log
equiv-top:      $(EQUIV_OUT)/psa_locator/equiv/eqcheck.log

EQUIV_LOGS := $(foreach level,$(LEVELS),$(EQUIV_OUT)/$(level)/equiv/eqcheck.log)

$(EQUIV_LOGS): $(EQUIV_OUT)/%/equiv/eqcheck.log: $$(EQUIV_NETLIST_$$*) $$(call design_files,$$*) tools/equiv.mk
	@echo "equivalence: $(EQUIV_NETLIST_$*) against the RTL of $*"
	@set -e; \
	 $(call equiv_prepare,$*,$(@D),$(EQUIV_NETLIST_$*),$(SYNTH_LIBS) $(SYNTH_SRAM_LIBS),,'budget_wall_s: $(EQUIV_WALL)'); \
	 $(EQUIV_TOOL) --config job.yaml > eqcheck.run.log 2>&1 \
	   || { tail -5 eqcheck.run.log; exit 1; }; \
	 grep -m1 "Verdict" eqcheck.run.log; \
	 mv eqcheck.run.log eqcheck.log

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------

EQUIV_FINAL_NETLIST_psa_engine   ?= build/psa_engine/final.v
EQUIV_FINAL_NETLIST_psa_frontend ?= build/psa_frontend/final.v
EQUIV_FINAL_NETLIST_psa_locator  ?= build/psa_locator/final.v

# A level may take at most 20 minutes. Each took under 20 s on four threads.
EQUIV_FINAL_WALL ?= 1200

# Repair after placement may use any threshold, so SLVT joins the libraries.
EQUIV_FINAL_LIBS := $(foreach vt,L R SL,$(call synth_vt_libs,$(vt))) $(SYNTH_SRAM_LIBS)

# scan_en is held at 0, because shift is proved by the scan shift check.
# test_mode stays free, so the reset bypass and the forced clock gates are
# compared too. The scan outputs carry the stitched chains in the netlist
# and constants in the RTL, so both sides lose them. At the top the
# partitions' scan_in pins stay compared, because on both sides they are
# fed by the scan stage registers.
EQUIV_FINAL_JOB := 'constants: {scan_en: 0}' 'budget_wall_s: $(EQUIV_FINAL_WALL)'

# The netlist copy keeps scan_out as a plain wire. The port list and its
# declaration are edited in the module header only, and the edit fails if
# either is missing.
EQUIV_DROP_SCAN_OUT := my $$header = 0; \
  s{\A(.*?\);)}{my $$text = $$1; \
    $$header = ($$text =~ s/,\s*\bscan_out\s*\)/)/ or $$text =~ s/\bscan_out\s*,\s*//); \
    $$text}se; \
  my $$declaration = s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m; \
  die "scan_out not found in the header of $$ARGV\n" unless $$header && $$declaration;

.PHONY: equiv-final equiv-final-engine equiv-final-frontend equiv-final-top equiv-final-bad

# The routed netlist is read where it lies and is not a prerequisite, so that
# a check never starts the layout. A missing netlist fails the copy.
#
# $(1) level
define equiv_final
	echo "equivalence: $(EQUIV_FINAL_NETLIST_$(1)) against the RTL of $(1), scan held off"; \
	(set -e; \
	 start=$$(date +%s); \
	 $(call equiv_prepare,$(1),$(EQUIV_OUT)/$(1)/equiv_final,$(EQUIV_FINAL_NETLIST_$(1)),$(EQUIV_FINAL_LIBS),--remove-port scan_out,$(EQUIV_FINAL_JOB)); \
	 perl -0pi -e '$(EQUIV_DROP_SCAN_OUT)' in/netlist.v; \
	 status=0; \
	 $(EQUIV_TOOL) --config job.yaml > eqcheck.run.log 2>&1 || status=$$?; \
	 elapsed=$$(( $$(date +%s) - start )); \
	 if [ $$status -ne 0 ]; then \
	   tail -5 eqcheck.run.log; \
	   echo "$(1): exit $$status after $$elapsed s"; \
	   exit 1; \
	 fi; \
	 grep -m1 "Verdict" eqcheck.run.log; \
	 echo "$(1): proved in $$elapsed s"; \
	 mv eqcheck.run.log eqcheck.log)
endef

equiv-final-engine:
	@$(call equiv_final,psa_engine)
equiv-final-frontend:
	@$(call equiv_final,psa_frontend)
equiv-final-top:
	@$(call equiv_final,psa_locator)

# One level after another, so that the thread count holds.
equiv-final:
	@failed=0; \
	 $(foreach level,$(LEVELS),{ $(call equiv_final,$(level)); } || failed=1;) \
	 exit $$failed

# ----------------------------------------------------------------------------
# Damaged netlist
# ----------------------------------------------------------------------------

# The first AND2x2 of the level's routed netlist becomes an OR2x2, which has
# the same pins. Only a verdict of not equivalent (exit 1) passes. No
# answer, a refused input or a crash fails like a proof would.
EQUIV_BAD_LEVEL ?= psa_frontend

EQUIV_DAMAGE := if (!$$done && s/^ AND2x2_(ASAP7_75t_\w+) (\S+)/ OR2x2_$$1 $$2/) { \
    $$done = 1; print STDERR "damaged: $$2\n"; \
  } \
  END { die "no AND2x2 in $$ARGV\n" unless $$done }

equiv-final-bad:
	@echo "equivalence: damaged copy of $(EQUIV_FINAL_NETLIST_$(EQUIV_BAD_LEVEL)), which must fail"
	@set -e; \
	 start=$$(date +%s); \
	 $(call equiv_prepare,$(EQUIV_BAD_LEVEL),$(EQUIV_OUT)/$(EQUIV_BAD_LEVEL)/equiv_final_bad,$(EQUIV_FINAL_NETLIST_$(EQUIV_BAD_LEVEL)),$(EQUIV_FINAL_LIBS),--remove-port scan_out,$(EQUIV_FINAL_JOB)); \
	 perl -0pi -e '$(EQUIV_DROP_SCAN_OUT)' in/netlist.v; \
	 perl -pi -e '$(EQUIV_DAMAGE)' in/netlist.v 2> damage.txt \
	   || { cat damage.txt; exit 1; }; \
	 cat damage.txt; \
	 status=0; \
	 $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	 grep -m1 "Verdict" eqcheck.log || true; \
	 echo "damaged $(EQUIV_BAD_LEVEL): exit $$status after $$(( $$(date +%s) - start )) s"; \
	 test $$status -eq 1
