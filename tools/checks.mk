# ============================================================================
# checks.mk : four-state reset, four-state bench and request latency
# ============================================================================

FOURSTATE_SIM  ?= poppy
LATENCY_SIM    ?= verilator
CHECK_THREADS  ?= 4
CHECK_TIMEOUT  ?= 900
CHECKS_DIR     ?= build/checks
PYTHON         ?= python3

CHECK_RTL      := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/psa_locator.json)
CHECK_BENCH    := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/psa_locator.json)
CHECK_MODELS   := $(wildcard models/*.sv)

OWN_CHECKS     += fourstate bench-fourstate latency

.PHONY: fourstate fourstate-bad fourstate-early-bad bench-fourstate bench-fourstate-bad latency latency-bad

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOURSTATE_BENCH := tests/fourstate/psa_fourstate_tb.sv

# $(1) RTL files, $(2) folder, $(3) bench if not the usual one. No
# two-state option is given, so every register starts at X.
define run_fourstate
	mkdir -p $(2); \
	timeout $(CHECK_TIMEOUT) $(FOURSTATE_SIM) sim $(CHECK_MODELS) $(1) $(or $(3),$(FOURSTATE_BENCH)) \
	  --top psa_fourstate_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  > $(2)/sim.log 2>&1; \
	status=$$?; \
	grep -v ": warning:" $(2)/sim.log
endef

fourstate:
	@$(call run_fourstate,$(CHECK_RTL),$(CHECKS_DIR)/fourstate); \
	 [ $$status -eq 0 ] && grep -q "^FOURSTATE PASS" $(CHECKS_DIR)/fourstate/sim.log

# The request arbiter's pending flags lose their reset in a copy of the RTL.
# The check passes only if the simulation then fails on basis_req_valid.
FOURSTATE_BAD := $(CHECKS_DIR)/fourstate_bad

fourstate-bad:
	@mkdir -p $(FOURSTATE_BAD)
	@sed "s/pending_q <= '0;/pending_q <= pending_q;/" rtl/top/psa_request_arbiter.sv \
	  > $(FOURSTATE_BAD)/psa_request_arbiter.sv
	@changed=$$(diff rtl/top/psa_request_arbiter.sv $(FOURSTATE_BAD)/psa_request_arbiter.sv | grep -c "^>"); \
	 [ $$changed -eq 1 ] || { echo "fourstate-bad: the patch changed $$changed lines, not 1"; exit 1; }
	@$(call run_fourstate,$(subst rtl/top/psa_request_arbiter.sv,$(FOURSTATE_BAD)/psa_request_arbiter.sv,$(CHECK_RTL)),$(FOURSTATE_BAD)); \
	 [ $$status -ne 0 ] \
	 && grep -q "FOURSTATE FAIL" $(FOURSTATE_BAD)/sim.log \
	 && awk '$$1 == "basis_req_valid" && $$4 > 0 { found = 1 } END { exit !found }' $(FOURSTATE_BAD)/sim.log \
	 && echo "fourstate-bad: the check failed as expected"

# A copy of the bench expects each output in reset one edge earlier than the
# specification gives (clk edge 4, reg_clk edges 2 and 3). The outputs become
# defined exactly at the edges given, so all three counts must then fail.
FOURSTATE_EARLY := $(CHECKS_DIR)/fourstate_early

fourstate-early-bad:
	@mkdir -p $(FOURSTATE_EARLY)
	@sed -e 's/CORE_DEFINED_EDGE  = 5;/CORE_DEFINED_EDGE  = 4;/' \
	     -e 's/ACK_DEFINED_EDGE   = 3;/ACK_DEFINED_EDGE   = 2;/' \
	     -e 's/RDATA_DEFINED_EDGE = 4;/RDATA_DEFINED_EDGE = 3;/' \
	  $(FOURSTATE_BENCH) > $(FOURSTATE_EARLY)/psa_fourstate_tb.sv
	@changed=$$(diff $(FOURSTATE_BENCH) $(FOURSTATE_EARLY)/psa_fourstate_tb.sv | grep -c "^>"); \
	 [ $$changed -eq 3 ] || { echo "fourstate-early-bad: the patch changed $$changed lines, not 3"; exit 1; }
	@$(call run_fourstate,$(CHECK_RTL),$(FOURSTATE_EARLY),$(FOURSTATE_EARLY)/psa_fourstate_tb.sv); \
	 [ $$status -ne 0 ] \
	 && grep -q "FOURSTATE FAIL" $(FOURSTATE_EARLY)/sim.log \
	 && grep -Eq "^core outputs low in reset from clk edge 4 .* [1-9][0-9]* faults$$" $(FOURSTATE_EARLY)/sim.log \
	 && grep -Eq "^reg_ack low in reset from reg_clk edge 2 .* [1-9][0-9]* faults$$" $(FOURSTATE_EARLY)/sim.log \
	 && grep -Eq "^reg_rdata 0 in reset from reg_clk edge 3 .* [1-9][0-9]* faults$$" $(FOURSTATE_EARLY)/sim.log \
	 && echo "fourstate-early-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Four-state bench
# ----------------------------------------------------------------------------

# $(1) RTL files, $(2) folder, $(3) pattern of the runs to make (all when
# empty). Every run of the top's bench that the design file lists, in four
# states from an unknown start. A run passes only on exit 0 with BENCH PASS
# as its verdict; runs and failed count them.
define run_bench_fourstate
	mkdir -p $(2); runs=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  timeout $(CHECK_TIMEOUT) $(FOURSTATE_SIM) sim $(CHECK_MODELS) $(1) $(CHECK_BENCH) \
	    --top psa_tb --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $$args \
	    < /dev/null > $(2)/$$name.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(2)/$$name.log | tail -1); \
	  runs=$$((runs + 1)); \
	  [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  printf "%-34s %s\n" "$$name" "$${verdict:-no verdict (exit $$status)}"; \
	  grep "^ERROR" $(2)/$$name.log | head -3 | sed 's/^/    /'; \
	done < <($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	           designs/psa_locator.json | grep -E -- '$(3)')
endef

BENCH_FOURSTATE := $(CHECKS_DIR)/bench_fourstate

bench-fourstate:
	@$(call run_bench_fourstate,$(CHECK_RTL),$(BENCH_FOURSTATE),); \
	 echo "bench-fourstate: $$failed of $$runs runs failed"; \
	 [ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# The arbiter's pending flags lose their reset in a copy of the RTL, as for
# fourstate-bad. The check passes only if the basic run then fails on
# basis_req_valid within the engines' quiet time after the core reset, which
# the intact RTL does not show.
BENCH_FOURSTATE_BAD := $(CHECKS_DIR)/bench_fourstate_bad

bench-fourstate-bad:
	@mkdir -p $(BENCH_FOURSTATE_BAD)
	@sed "s/pending_q <= '0;/pending_q <= pending_q;/" rtl/top/psa_request_arbiter.sv \
	  > $(BENCH_FOURSTATE_BAD)/psa_request_arbiter.sv
	@changed=$$(diff rtl/top/psa_request_arbiter.sv $(BENCH_FOURSTATE_BAD)/psa_request_arbiter.sv | grep -c "^>"); \
	 [ $$changed -eq 1 ] || { echo "bench-fourstate-bad: the patch changed $$changed lines, not 1"; exit 1; }
	@$(call run_bench_fourstate,$(subst rtl/top/psa_request_arbiter.sv,$(BENCH_FOURSTATE_BAD)/psa_request_arbiter.sv,$(CHECK_RTL)),$(BENCH_FOURSTATE_BAD),^\+test=basic$$); \
	 [ $$runs -eq 1 ] && [ $$failed -eq 1 ] \
	 && grep -Eq "basis_req_valid high [0-9]+ cycles after the core reset" "$(BENCH_FOURSTATE_BAD)/test=basic.log" \
	 && echo "bench-fourstate-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Fine-request latency
# ----------------------------------------------------------------------------

LATENCY_LIMIT    ?= 10
LATENCY_PATTERNS := 175
LATENCY_BENCH    := tb/psa_tb_pkg.sv tests/latency/psa_latency_tb.sv

# $(1) folder, $(2) RTL files
define build_latency
	@mkdir -p $(1)
	@$(LATENCY_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	  --top-module psa_latency_tb --Mdir $(1)/obj \
	  $(CHECK_MODELS) $(2) $(LATENCY_BENCH) > $(1)/build.log 2>&1 \
	  || { grep "%Error" $(1)/build.log | head -20; exit 1; }
endef

# $(1) folder. Sets worst and passed; the bench's own verdict, the number
# of patterns and the limit must all agree before passed is 1.
define run_latency
	timeout $(CHECK_TIMEOUT) $(1)/obj/Vpsa_latency_tb > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|coarse-phase|[0-9]+ offset patterns|LATENCY)" $(1)/run.log | head -20; \
	patterns=$$(sed -n 's/^\([0-9]*\) offset patterns, worst latency.*/\1/p' $(1)/run.log); \
	worst=$$(sed -n 's/^[0-9]* offset patterns, worst latency \([0-9]*\) cycles.*/\1/p' $(1)/run.log); \
	passed=0; \
	[ $$status -eq 0 ] && [ "$$patterns" = "$(LATENCY_PATTERNS)" ] && [ -n "$$worst" ] \
	  && [ $$worst -le $(LATENCY_LIMIT) ] && grep -q "^LATENCY PASS" $(1)/run.log && passed=1; \
	echo "latency: worst $${worst:-unknown} cycles over $${patterns:-no} collision patterns, limit $(LATENCY_LIMIT)"
endef

$(CHECKS_DIR)/latency/obj/Vpsa_latency_tb: $(CHECK_MODELS) $(CHECK_RTL) $(LATENCY_BENCH) designs/psa_locator.json
	$(call build_latency,$(CHECKS_DIR)/latency,$(CHECK_RTL))

latency: $(CHECKS_DIR)/latency/obj/Vpsa_latency_tb
	@$(call run_latency,$(CHECKS_DIR)/latency); \
	 [ $$passed -eq 1 ]

# A copy of the top registers the spine's requests once more before the
# arbiter, one cycle more on every fine request. The check passes only if
# the run then reports a worst latency above the limit.
LATENCY_BAD := $(CHECKS_DIR)/latency_bad
LATENCY_BAD_RTL := $(subst rtl/top/psa_locator.sv,$(LATENCY_BAD)/psa_locator.sv,$(CHECK_RTL))

$(LATENCY_BAD)/psa_locator.sv: rtl/top/psa_locator.sv
	@mkdir -p $(@D)
	@sed -e 's/^    \.request_valid   (request_valid),/    .request_valid   (request_valid_q),/' \
	     -e 's/^    \.request_data    (request_data),/    .request_data    (request_data_q),/' \
	     -e '/^  logic                     request_sent;/a\  logic [ENGINES-1:0] request_valid_q; logic [ENGINES-1:0][31:0] request_data_q; always_ff @(posedge clk) begin request_valid_q <= request_valid & ~{ENGINES{reset}}; request_data_q <= request_data; end' \
	     $< > $@
	@changed=$$(diff $< $@ | grep -c "^>"); \
	 [ $$changed -eq 3 ] || { echo "latency-bad: the patch changed $$changed lines, not 3"; rm -f $@; exit 1; }

$(LATENCY_BAD)/obj/Vpsa_latency_tb: $(LATENCY_BAD)/psa_locator.sv $(CHECK_MODELS) $(CHECK_RTL) $(LATENCY_BENCH)
	$(call build_latency,$(LATENCY_BAD),$(LATENCY_BAD_RTL))

latency-bad: $(LATENCY_BAD)/obj/Vpsa_latency_tb
	@$(call run_latency,$(LATENCY_BAD)); \
	 [ $$passed -eq 0 ] && [ -n "$$worst" ] && [ $$worst -gt $(LATENCY_LIMIT) ] \
	 && echo "latency-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Gating activity
# ----------------------------------------------------------------------------

# SRAM accesses and clock-gate duty over the workload run that sign-off's
# power takes, with counters bound into the models and gate wrappers.
GATING_ACTIVITY := $(CHECKS_DIR)/gating_activity

.PHONY: gating-activity

gating-activity:
	@mkdir -p $(GATING_ACTIVITY)
	@timeout $(CHECK_TIMEOUT) $(FOURSTATE_SIM) sim $(CHECK_MODELS) $(CHECK_RTL) $(CHECK_BENCH) checks/gating_activity.sv \
	  --top psa_tb --top psa_gating_activity --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  +test=workload < /dev/null > $(GATING_ACTIVITY)/sim.log 2>&1; \
	 status=$$?; [ $$status -eq 0 ] || { tail -20 $(GATING_ACTIVITY)/sim.log; exit 1; }
	@$(PYTHON) checks/gating_activity.py $(GATING_ACTIVITY)/sim.log | tee $(GATING_ACTIVITY)/table.txt
