# ============================================================================
# Makefile : engine unit test and lint
# ============================================================================

ROOT    := $(abspath ../../..)
LANES   ?= 32
THREADS ?= 4
BUILD   := $(ROOT)/build/engine_rtl/L$(LANES)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PACKAGE := $(BUILD)/psa_pkg.sv

RTL := \
  $(ROOT)/rtl/common/psa_clock_gate.sv \
  $(ROOT)/rtl/common/psa_test_mux.sv \
  $(ROOT)/rtl/common/psa_reset_sync.sv \
  $(ROOT)/rtl/common/psa_sram_256x128.sv \
  $(ROOT)/rtl/common/psa_sram_64x256.sv \
  $(ROOT)/rtl/engine/psa_engine_lane.sv \
  $(ROOT)/rtl/engine/psa_engine_adder_tree.sv \
  $(ROOT)/rtl/engine/psa_engine_reader.sv \
  $(ROOT)/rtl/engine/psa_engine_trace_queue.sv \
  $(ROOT)/rtl/engine/psa_engine_bank.sv \
  $(ROOT)/rtl/engine/psa_engine_fill.sv \
  $(ROOT)/rtl/engine/psa_engine_datapath.sv \
  $(ROOT)/rtl/engine/psa_engine_minimum.sv \
  $(ROOT)/rtl/engine/psa_engine_registers.sv \
  $(ROOT)/rtl/engine/psa_engine_control.sv \
  $(ROOT)/rtl/engine/psa_engine.sv

MODELS := \
  $(ROOT)/models/fakeram_256x128.sv \
  $(ROOT)/models/fakeram7_64x256.sv \
  $(ROOT)/models/ICGx1_ASAP7_75t_R.sv \
  $(ROOT)/models/AO22x1_ASAP7_75t_R.sv

BENCH := $(ROOT)/tests/unit/engine/tb_psa_engine.sv

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: sim lint clean

sim: $(BUILD)/sim/Vtb_psa_engine
	$(BUILD)/sim/Vtb_psa_engine > $(BUILD)/sim.log 2>&1; status=$$?; cat $(BUILD)/sim.log; exit $$status

lint: $(PACKAGE)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module psa_engine $(ROOT)/tests/unit/engine/lint.vlt $(PACKAGE) $(RTL) $(MODELS)

# The package is copied with the lane count of this run, so every value of
# LANES is built from the same sources.
$(PACKAGE): $(ROOT)/rtl/psa_pkg.sv
	mkdir -p $(BUILD)
	sed 's/^\(  localparam int LANES *= *\)[0-9]*;/\1$(LANES);/' $< > $@
	grep -q 'LANES *= *$(LANES);' $@

$(BUILD)/sim/Vtb_psa_engine: $(PACKAGE) $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_psa_engine --Mdir $(BUILD)/sim \
	  $(PACKAGE) $(RTL) $(MODELS) $(BENCH)

clean:
	rm -rf $(BUILD)
