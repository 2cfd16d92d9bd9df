# ============================================================================
# scan.mk : scan shift simulation of every level with Poppy
# ============================================================================

SCAN_SIM          ?= poppy
SCAN_THREADS      ?= 4
SCAN_TIMEOUT      ?= 2400
SCAN_SEED         ?= 1
SCAN_DIR          ?= build/scan
SCAN_KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists and stitch reports of the layout. A missing one fails the check.
SCAN_NETLIST_psa_engine      ?= build/psa_engine/final.v
SCAN_NETLIST_psa_frontend    ?= build/psa_frontend/final.v
SCAN_NETLIST_psa_locator     ?= build/psa_locator/final.v
SCAN_STITCH_LOG_psa_engine   ?= build/psa_engine/place.log
SCAN_STITCH_LOG_psa_frontend ?= build/psa_frontend/place.log
SCAN_STITCH_LOG_psa_locator  ?= build/psa_locator/place.log

SCAN_CELLS        ?= $(SCAN_DIR)/cells/asap7_cells.v
SCAN_OWN_MODELS   := models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeram7_64x256.sv
SCAN_TRACE        := FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/scan_chains.py --settings flow/settings.tcl

OWN_CHECKS += scan-shift

.PHONY: scan-shift scan-shift-engine scan-shift-frontend scan-shift-top scan-shift-bad

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models the RVT cells only. The LVT and SLVT cells are copies of
# them under their own names, and the project's clock gate replaces the
# kit's.
$(SCAN_CELLS): tests/scan/cell_models.py tests/scan/scan_netlist.py flow/settings.tcl
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/scan/cell_models.py --kit-models $(SCAN_KIT_MODELS) \
	  --settings flow/settings.tcl --own models/ICGx1_ASAP7_75t_R.sv --out $@

# ----------------------------------------------------------------------------
# Trace and shift
# ----------------------------------------------------------------------------

# $(1) level, $(2) netlist, $(3) stitch log, $(4) folder, $(5) more tracing
# options, $(6) "standin" to shift in the stand-in instead of Poppy. A
# tracing failure still lets the traced chains shift, so that every chain
# gets its line. The result is the subshell's exit status.
define scan_shift
( mkdir -p $(4); \
  rm -f $(4)/chains.json $(4)/scan_chains.svh $(4)/scan_dut.sv $(4)/design.f $(4)/sim.log; \
  status=0; \
  $(SCAN_TRACE) --level $(1) --netlist $(2) --stitch-log $(3) --out $(4) $(5) \
    > $(4)/trace.log 2>&1 || status=1; \
  grep "FAIL\|flops off them" $(4)/trace.log; \
  if [ -f $(4)/scan_dut.sv ] && [ "$(6)" = standin ]; then \
    $(call scan_standin,$(1),$(4)) || status=1; \
  elif [ -f $(4)/scan_dut.sv ]; then \
    { echo $(abspath $(SCAN_CELLS)); \
      for model in $(abspath $(SCAN_OWN_MODELS)); do echo $$model; done; \
      echo "-f $(abspath $(4))/design.f"; \
      echo "-I$(abspath $(4))"; \
      echo $(abspath tests/scan/psa_scan_tb.sv); } > $(4)/files.f; \
    start=$$(date +%s); \
    timeout $(SCAN_TIMEOUT) $(SCAN_SIM) sim -f $(4)/files.f --top psa_scan_tb -nospecify \
      --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) \
      > $(4)/sim.log 2>&1; \
    simulation=$$?; \
    [ $$simulation -eq 124 ] && echo "$(1): simulation stopped after $(SCAN_TIMEOUT) s"; \
    [ $$simulation -eq 0 ] || status=1; \
    sed -n '/^level /,/scan shift $(1): /p' $(4)/sim.log | sed 's/^ERROR: [^ ]*: //'; \
    grep -q "^level " $(4)/sim.log || { tail -5 $(4)/sim.log; status=1; }; \
    grep -q "^scan shift $(1): PASS" $(4)/sim.log || status=1; \
    echo "$(1): simulated in $$(( $$(date +%s) - start )) s"; \
  else \
    status=1; \
  fi; \
  if [ $$status -eq 0 ]; then echo "scan-shift $(1)$(if $(6), in the stand-in): PASS"; \
  else echo "scan-shift $(1)$(if $(6), in the stand-in): FAIL"; fi; \
  exit $$status )
endef

# The top runs with the partitions' netlists in place of their abstracts,
# so chains 0 to 17 are shifted through the partitions as well. The
# partitions are traced again for it, so that the top never reads a stale
# result. $(1) is passed on to scan_shift.
SCAN_TOP_PARTITIONS := $(SCAN_DIR)/psa_locator/partitions

define scan_shift_top
( mkdir -p $(SCAN_TOP_PARTITIONS); \
  $(foreach level,psa_engine psa_frontend,$(SCAN_TRACE) --level $(level) \
    --netlist $(SCAN_NETLIST_$(level)) --stitch-log $(SCAN_STITCH_LOG_$(level)) \
    --out $(SCAN_TOP_PARTITIONS)/$(level) > $(SCAN_TOP_PARTITIONS)/$(level).log 2>&1;) \
  $(call scan_shift,psa_locator,$(SCAN_NETLIST_psa_locator),$(SCAN_STITCH_LOG_psa_locator),$(SCAN_DIR)/psa_locator,\
    --partition-map tests/scan/partition_chains.txt \
    --partition $(SCAN_TOP_PARTITIONS)/psa_engine/chains.json \
    --partition $(SCAN_TOP_PARTITIONS)/psa_frontend/chains.json,$(1)) )
endef

scan-shift-engine: $(SCAN_CELLS)
	@$(call scan_shift,psa_engine,$(SCAN_NETLIST_psa_engine),$(SCAN_STITCH_LOG_psa_engine),$(SCAN_DIR)/psa_engine)

scan-shift-frontend: $(SCAN_CELLS)
	@$(call scan_shift,psa_frontend,$(SCAN_NETLIST_psa_frontend),$(SCAN_STITCH_LOG_psa_frontend),$(SCAN_DIR)/psa_frontend)

scan-shift-top: $(SCAN_CELLS)
	@$(call scan_shift_top)

# Every level is run, whatever the one before gave. A level that fails
# stays failed unless signoff/pending lists it in a row of its own
# (scan-shift:LEVEL), which prints it as open. Where that row's reason
# starts with "tool:", the cause lies in the simulator, and the stand-in
# below must pass for the level to count as open rather than failed. The
# summary reads PASS only when every level passes.
scan_listed = if grep -q "^scan-shift:$(1) " signoff/pending 2>/dev/null; then \
                echo "scan-shift $(1): open, listed in signoff/pending"; open="$$open $(1)"; \
                if grep -q "^scan-shift:$(1)  *tool:" signoff/pending; then \
                  $(call scan_standin,$(1),$(2)) || failed=1; \
                fi; \
              else failed=1; fi

scan-shift: $(SCAN_CELLS)
	@failed=0; open=; \
	 $(call scan_shift,psa_engine,$(SCAN_NETLIST_psa_engine),$(SCAN_STITCH_LOG_psa_engine),$(SCAN_DIR)/psa_engine) || { $(call scan_listed,psa_engine,$(SCAN_DIR)/psa_engine); }; \
	 $(call scan_shift,psa_frontend,$(SCAN_NETLIST_psa_frontend),$(SCAN_STITCH_LOG_psa_frontend),$(SCAN_DIR)/psa_frontend) || { $(call scan_listed,psa_frontend,$(SCAN_DIR)/psa_frontend); }; \
	 $(call scan_shift_top) || { $(call scan_listed,psa_locator,$(SCAN_DIR)/psa_locator); }; \
	 if [ $$failed -ne 0 ]; then echo "scan-shift: FAIL"; exit 1; \
	 elif [ -n "$$open" ]; then echo "scan-shift: OPEN, listed in signoff/pending:$$open"; \
	 else echo "scan-shift: PASS"; fi

# The partitions in Poppy and the top in the stand-in only, for CI: Poppy's
# run of the top took 1,092 s in run P12. scan-shift, which make signoff
# runs, shifts every level in Poppy.
.PHONY: scan-shift-quick

scan-shift-quick: $(SCAN_CELLS)
	@failed=0; \
	 $(call scan_shift,psa_engine,$(SCAN_NETLIST_psa_engine),$(SCAN_STITCH_LOG_psa_engine),$(SCAN_DIR)/psa_engine) || failed=1; \
	 $(call scan_shift,psa_frontend,$(SCAN_NETLIST_psa_frontend),$(SCAN_STITCH_LOG_psa_frontend),$(SCAN_DIR)/psa_frontend) || failed=1; \
	 $(call scan_shift_top,standin) || failed=1; \
	 if [ $$failed -ne 0 ]; then echo "scan-shift-quick: FAIL"; exit 1; fi; \
	 echo "scan-shift-quick: PASS, the top in the stand-in"

# ----------------------------------------------------------------------------
# Stand-in in Verilator
# ----------------------------------------------------------------------------

# Poppy's run of the top slows about thirtyfold once any register has a
# constant clock, as the spare flops have. The stand-in shifts a level in
# Verilator: the same bench, traced chains and netlists, with cell models
# that Yosys writes from the kit's slow Liberty and the project's clock gate
# under each gate's name. scan-shift runs it as well for a level that
# signoff/pending lists with a reason that starts with "tool:".
SCAN_STANDIN_SIM     ?= verilator
SCAN_STANDIN_TIMEOUT ?= 1200
SCAN_LIB_DIR         := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_STANDIN_LIBS    := $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
                          $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
SCAN_STANDIN_CELLS   ?= $(SCAN_DIR)/standin/liberty_cells.v

$(SCAN_STANDIN_CELLS):
	@mkdir -p $(@D)
	@for lib in $(SCAN_STANDIN_LIBS); do [ -f $$lib ] || { echo "scan stand-in: $$lib is missing"; exit 1; }; done
	@yosys -q -p "$(foreach lib,$(SCAN_STANDIN_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/liberty_cells.log 2>&1 || { tail -5 $(@D)/liberty_cells.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# $(1) level, $(2) folder of its traced run (design.f, scan_chains.svh).
# The result is the subshell's exit status.
define scan_standin
( folder=$(2)/standin; mkdir -p $$folder; rm -rf $$folder/obj $$folder/run.log; \
  status=0; \
  $(MAKE) -s $(SCAN_STANDIN_CELLS) || status=1; \
  $(PYTHON) tests/scan/standin_models.py --model models/ICGx1_ASAP7_75t_R.sv \
    --netlists $$(grep -v '^-' $(2)/design.f) --out $$folder/clock_gates.sv > $$folder/models.log 2>&1 \
    || { cat $$folder/models.log; status=1; }; \
  start=$$(date +%s); \
  if [ $$status -eq 0 ]; then \
    timeout $(SCAN_STANDIN_TIMEOUT) $(SCAN_STANDIN_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
      --x-initial unique --x-assign unique --timescale 1ns/1ps \
      $(abspath $(SCAN_STANDIN_CELLS)) $$folder/clock_gates.sv $(abspath models/fakeram_256x128.sv models/fakeram7_64x256.sv) \
      -f $(2)/design.f -I$(2) $(abspath tests/scan/psa_scan_tb.sv) --top-module psa_scan_tb \
      --Mdir $$folder/obj -j $(SCAN_THREADS) -O1 > $$folder/build.log 2>&1 \
      || { echo "$(1): the stand-in build failed"; tail -5 $$folder/build.log; status=1; }; \
  fi; \
  if [ $$status -eq 0 ]; then \
    timeout $(SCAN_TIMEOUT) $$folder/obj/Vpsa_scan_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
      > $$folder/run.log 2>&1 || status=1; \
    sed -n '/^level /,/scan shift $(1): /p' $$folder/run.log | sed 's/^.*\(scan shift $(1): \)/\1/'; \
    grep -q "^scan shift $(1): PASS" $$folder/run.log || status=1; \
  fi; \
  echo "$(1): stand-in built and simulated in $$(( $$(date +%s) - start )) s"; \
  if [ $$status -eq 0 ]; then echo "scan-shift $(1) stand-in: PASS"; else echo "scan-shift $(1) stand-in: FAIL"; fi; \
  exit $$status )
endef

# The stand-in alone on a level already traced by scan-shift
.PHONY: scan-shift-standin scan-shift-standin-bad

SCAN_STANDIN_LEVEL ?= psa_locator

scan-shift-standin:
	@[ -f $(SCAN_DIR)/$(SCAN_STANDIN_LEVEL)/design.f ] \
	 || { echo "scan-shift-standin: $(SCAN_DIR)/$(SCAN_STANDIN_LEVEL) is not traced; run make scan-shift first"; exit 1; }
	@$(call scan_standin,$(SCAN_STANDIN_LEVEL),$(SCAN_DIR)/$(SCAN_STANDIN_LEVEL))

# ----------------------------------------------------------------------------
# Netlists before routing
# ----------------------------------------------------------------------------

# Netlists written by OpenROAD from the placed DEFs, for a check before the
# routed ones exist. They are used only when named, for example
# SCAN_NETLIST_psa_engine=build/scan/netlists/psa_engine.v.
SCAN_DEF_psa_engine   ?= build/psa_engine/placed.def
SCAN_DEF_psa_frontend ?= build/psa_frontend/placed.def
SCAN_DEF_psa_locator  ?= build/psa_locator/placed.def
SCAN_BLOCK_LEFS       ?= build/psa_engine/psa_engine.lef build/psa_frontend/psa_frontend.lef

.PHONY: scan-netlists

scan-netlists:
	@mkdir -p $(SCAN_DIR)/netlists
	@$(foreach level,psa_engine psa_frontend psa_locator,\
	  BLOCK_LEFS="$(if $(filter psa_locator,$(level)),$(abspath $(SCAN_BLOCK_LEFS)))" \
	  NETLIST_DEF=$(SCAN_DEF_$(level)) NETLIST_OUT=$(SCAN_DIR)/netlists/$(level).v FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlists/$(level).log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlists/$(level).log; exit 1; }; \
	  echo "scan-netlists: $(SCAN_DIR)/netlists/$(level).v";)

# ----------------------------------------------------------------------------
# Check of the check
# ----------------------------------------------------------------------------

# A copy of the engine with chain 0 cut, one scan enable of chain 1 tied
# low, and chains 2 and 3 crossed. It passes only when the check fails on
# each of the four chains, for its own reason.
SCAN_BAD := $(SCAN_DIR)/bad

scan-shift-bad: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BAD)
	@$(SCAN_TRACE) --level psa_engine --netlist $(SCAN_NETLIST_psa_engine) \
	   --stitch-log $(SCAN_STITCH_LOG_psa_engine) --out $(SCAN_BAD)/reference > $(SCAN_BAD)/reference.log 2>&1 \
	 || { cat $(SCAN_BAD)/reference.log; echo "scan-shift-bad: FAIL, the engine's own netlist does not trace"; exit 1; }
	@$(PYTHON) tests/scan/break_chains.py --netlist $(SCAN_NETLIST_psa_engine) \
	   --chains $(SCAN_BAD)/reference/chains.json --out $(SCAN_BAD)/psa_engine.v
	@$(call scan_shift,psa_engine,$(SCAN_BAD)/psa_engine.v,$(SCAN_STITCH_LOG_psa_engine),$(SCAN_BAD)/run) \
	   > $(SCAN_BAD)/check.log 2>&1; \
	 status=$$?; \
	 cat $(SCAN_BAD)/check.log; \
	 [ $$status -ne 0 ] \
	 && grep -q "^psa_engine  *scan_in\[0\] .*FAIL: broken after" $(SCAN_BAD)/check.log \
	 && grep -q "scan flops on no chain" $(SCAN_BAD)/check.log \
	 && grep -q "^psa_engine  *1  .*FAIL (" $(SCAN_BAD)/check.log \
	 && grep -q "^psa_engine  *scan_in\[2\] .*FAIL: ends at scan_out\[3\]" $(SCAN_BAD)/check.log \
	 && grep -q "^psa_engine  *scan_in\[3\] .*FAIL: ends at scan_out\[2\]" $(SCAN_BAD)/check.log \
	 && grep -q "^scan-shift psa_engine: FAIL" $(SCAN_BAD)/check.log \
	 && echo "scan-shift-bad: PASS, the check failed on every broken chain" \
	 || { echo "scan-shift-bad: FAIL, the check did not catch every fault"; exit 1; }

# The stand-in on the engine copy of scan-shift-bad (chain 0 cut, chain 1's
# scan enable tied low, chains 2 and 3 crossed). It passes only when the
# stand-in fails, with chain 1 failing in the simulation itself.
scan-shift-standin-bad: scan-shift-bad
	@$(call scan_standin,psa_engine,$(SCAN_BAD)/run) > $(SCAN_BAD)/standin.log 2>&1; \
	 status=$$?; \
	 cat $(SCAN_BAD)/standin.log; \
	 [ $$status -ne 0 ] \
	 && grep -q "^psa_engine  *1  .*FAIL (" $(SCAN_BAD)/standin.log \
	 && grep -q "^scan shift psa_engine: FAIL" $(SCAN_BAD)/standin.log \
	 && grep -q "^scan-shift psa_engine stand-in: FAIL" $(SCAN_BAD)/standin.log \
	 && echo "scan-shift-standin-bad: PASS, the stand-in failed on the broken chains" \
	 || { echo "scan-shift-standin-bad: FAIL, the stand-in did not catch the broken chains"; exit 1; }
