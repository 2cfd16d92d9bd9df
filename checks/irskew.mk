# ============================================================================
# irskew.mk : summed IR drop and port clock skew across levels
# ============================================================================

PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
IRSKEW_DIR   ?= build/irskew

OWN_CHECKS   += ir-sum port-skew

.PHONY: ir-sum ir-sum-bad port-skew port-skew-bad port-skew-inputs

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

IR_TOP        := psa_locator
IR_PARTITIONS := psa_engine psa_frontend

# $(1) more arguments
ir_sum = $(PYTHON) checks/ir_sum.py --spec doc/specification.rst --limits signoff \
         --top $(IR_TOP) $(foreach level,$(IR_PARTITIONS),--partition $(level)) $(1)

ir-sum:
	@$(call ir_sum)

# A copy of the engine's report with its drop raised by 1.5 points of the
# supply. The check passes only if the sum then fails for the engine.
IR_BAD := $(IRSKEW_DIR)/ir_bad

ir-sum-bad:
	@mkdir -p $(IR_BAD)/psa_engine/power
	@cp build/psa_engine/signoff/power/instances.tsv $(IR_BAD)/psa_engine/power/
	@$(PYTHON) checks/raise_ir.py --points 1.5 build/psa_engine/signoff/report.json $(IR_BAD)/psa_engine/report.json
	@$(call ir_sum,--run psa_engine=$(IR_BAD)/psa_engine) | tee $(IR_BAD)/check.log; \
	 [ $${PIPESTATUS[0]} -eq 1 ] \
	 && grep -q "^psa_locator + psa_engine .* FAIL$$" $(IR_BAD)/check.log \
	 && echo "ir-sum-bad: the check failed as expected"

# ----------------------------------------------------------------------------
# Clock arrival at port registers, flat over the levels
# ----------------------------------------------------------------------------

SKEW_TOP      := psa_locator
SKEW_LEVELS   := psa_locator psa_engine psa_frontend
SKEW_BLOCKS   := u_engine0=psa_engine u_engine1=psa_engine u_frontend=psa_frontend \
                 u_engine2=psa_engine u_engine3=psa_engine
SKEW_SDC      := constraints/psa_locator.func.sdc
SKEW_CLOCK    := clk
SKEW_CORNERS  := SS TT FF
SKEW_INPUTS   := $(IRSKEW_DIR)/inputs
SKEW_TIMEOUT  ?= 1800

# Any timer that reads OpenROAD's Tcl will do. The tools' include may name
# a faster one.
PORT_SKEW_TIMER ?= sta -no_splash -threads 4 -exit

# Sign-off's window for registers on port paths, on ASAP7
SKEW_WINDOW_PCT := 5
SKEW_WINDOW_PS  := 30

# The blocks' clock and reset ports are not traced. Resets are timed from
# their ports without clock latency, so their registers do not count.
SKEW_SKIP := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(sorted({entry["port"] for name in sys.argv[1:] for design in [json.load(open(name))] for entry in design["clocks"] + [design["reset"]] + (design.get("more_resets") or [])})))' $(foreach level,$(filter-out $(SKEW_TOP),$(SKEW_LEVELS)),designs/$(level).json))

block_name  = $(word 1,$(subst =, ,$(1)))
block_level = $(word 2,$(subst =, ,$(1)))

# Sign-off rewrites its folders on every run, so the check reads copies
# taken from finished runs only.
port-skew-inputs:
	@for level in $(SKEW_LEVELS); do \
	  run=build/$$level/signoff; \
	  [ -f $$run/report.json ] || { echo "port-skew: $$level has no finished sign-off run ($$run/report.json is missing)"; exit 1; }; \
	  files="$$run/layout/final.v $(foreach corner,$(SKEW_CORNERS),$$run/parasitics/$(corner).spef)"; \
	  for file in $$files; do \
	    [ -f $$file ] || { echo "port-skew: $$file is missing"; exit 1; }; \
	  done; \
	  mkdir -p $(SKEW_INPUTS)/$$level; \
	  cp $$files $(SKEW_INPUTS)/$$level/ || exit 1; \
	done

# $(1) corner, $(2) folder, $(3) SPEF of u_frontend. Sets status.
define port_skew
	mkdir -p $(2); \
	FLOW_HOME=$(FLOW_HOME) \
	PORT_SKEW_CORNER=$(1) \
	PORT_SKEW_DESIGN=$(SKEW_TOP) \
	PORT_SKEW_NETLISTS="$(foreach level,$(SKEW_LEVELS),$(SKEW_INPUTS)/$(level)/final.v)" \
	PORT_SKEW_SPEFS="- $(SKEW_INPUTS)/$(SKEW_TOP)/$(1).spef $(foreach block,$(SKEW_BLOCKS),$(call block_name,$(block)) $(if $(and $(3),$(filter u_frontend,$(call block_name,$(block)))),$(3),$(SKEW_INPUTS)/$(call block_level,$(block))/$(1).spef))" \
	PORT_SKEW_SDC="$(SKEW_SDC)" \
	PORT_SKEW_BLOCKS="$(foreach block,$(SKEW_BLOCKS),$(call block_name,$(block)))" \
	PORT_SKEW_SKIP="$(SKEW_SKIP)" \
	PORT_SKEW_CLOCK=$(SKEW_CLOCK) \
	PORT_SKEW_WINDOW_PCT=$(SKEW_WINDOW_PCT) \
	PORT_SKEW_WINDOW_PS=$(SKEW_WINDOW_PS) \
	PORT_SKEW_TABLE=$(2)/$(1).tsv \
	timeout $(SKEW_TIMEOUT) $(PORT_SKEW_TIMER) checks/port_skew.tcl > $(2)/$(1).log 2>&1; \
	status=$$?; \
	sed -n -e '/^Error:/p' -e '/^corner /,/^PORT SKEW/p' $(2)/$(1).log; \
	grep -q "^PORT SKEW PASS $(1)$$" $(2)/$(1).log || [ $$status -ne 0 ] || status=1; \
	[ $$status -eq 0 ] || [ $$status -eq 1 ] || echo "port-skew: the timer ended with status $$status at $(1)"
endef

port-skew: port-skew-inputs
	@failed=0; \
	 $(foreach corner,$(SKEW_CORNERS),$(call port_skew,$(corner),$(IRSKEW_DIR)/port_skew); [ $$status -eq 0 ] || failed=1;) \
	 exit $$failed

# A copy of the front end's slow SPEF with ten times the resistance on the
# root net of its clock tree. The check passes only if the front end's port
# registers then fall outside the window at that corner.
SKEW_BAD := $(IRSKEW_DIR)/port_skew_bad
SKEW_BAD_NET := clknet_0_clk

port-skew-bad: port-skew-inputs
	@mkdir -p $(SKEW_BAD)
	@awk -v net=$(SKEW_BAD_NET) -v factor=10 ' \
	   /^\*NAME_MAP/ { naming = 1 } \
	   /^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)/ { naming = 0 } \
	   naming && $$2 == net { id = $$1 } \
	   /^\*D_NET/ { inside = (id != "" && $$2 == id); resistors = 0 } \
	   inside && /^\*RES/ { resistors = 1; print; next } \
	   inside && /^\*END/ { inside = 0; resistors = 0 } \
	   inside && resistors && NF == 4 { $$4 = $$4 * factor; edited++ } \
	   { print } \
	   END { if (!edited) { print "port-skew-bad: no resistors on " net > "/dev/stderr"; exit 1 } }' \
	   $(SKEW_INPUTS)/psa_frontend/SS.spef > $(SKEW_BAD)/psa_frontend_SS.spef
	@$(call port_skew,SS,$(SKEW_BAD),$(SKEW_BAD)/psa_frontend_SS.spef); \
	 [ $$status -eq 1 ] \
	 && grep -q "^u_frontend .* FAIL$$" $(SKEW_BAD)/SS.log \
	 && echo "port-skew-bad: the check failed as expected"
