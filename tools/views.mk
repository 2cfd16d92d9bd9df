# ============================================================================
# views.mk : hand-off views of every level with laypnr
# ============================================================================

VIEWS_DIR       ?= build/views
VIEWS_WORK      ?= $(VIEWS_DIR)/work
VIEWS_THREADS   ?= 4
VIEWS_SESSIONS  ?= 2
VIEWS_TIMEOUT   ?= 3600

VIEWS_LEVELS    := psa_engine psa_frontend psa_locator
VIEWS_TOP       := psa_locator
VIEWS_CORNERS   := slow typical fast
VIEWS_MODES     := func shift
VIEWS_SUPPLIES  := VDD VSS
VIEWS_SCRIPTS   := flow/views.tcl flow/setup.tcl flow/settings.tcl flow/settings_route.tcl

# A whole sign-off also writes and checks the hand-off views.
OWN_CHECKS      += views

.PHONY: views views-bad

# The views depend on the layout results, which the layout rules bring up
# to date first. VIEWS_KEEP_LAYOUT=1 takes the results as they are: each
# level's views then depend on a stamp that holds the checksums of its
# results, which make never traces back into the layout. make -o is no
# help here, because make still remakes the prerequisites of such a file.
VIEWS_KEEP_LAYOUT ?= 0

# $(1) level
views_layout_files = build/$(1)/final.odb build/$(1)/final.v build/$(1)/final.gds \
                     $(if $(filter $(1),$(PARTITIONS)),build/$(1)/$(1).lef \
                       $(foreach corner,$(VIEWS_CORNERS),build/$(1)/$(1)_$(corner).lib))
views_layout = $(if $(filter 1,$(VIEWS_KEEP_LAYOUT)),$(VIEWS_WORK)/$(1)/layout.stamp,$(2))

# $(1) level
views_files = $(1).gds $(1).lef $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib) \
              $(1).v $(1).pg.v $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(1).$(mode).sdc)
views_spefs = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# $(1) level, $(2) corner, $(3) 1 to extract and write the SPEF and the
# power-aware netlist, $(4) 1 to write the timing view (and at slow the LEF).
# A session first takes one of VIEWS_SESSIONS lock files, so that no more
# than that run side by side, whatever make's -j.
define views_session
	@mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
	@echo "views: $(1) at $(2)"
	@while :; do \
	   for slot in $$(seq 1 $(VIEWS_SESSIONS)); do \
	     $(call pnr_env,$(1)) SDC=$(CURDIR)/constraints/$(1).func.sdc CORNER=$(2) CORNERS=$(2) \
	     VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/$(1) VIEWS_WORK_DIR=$(CURDIR)/$(VIEWS_WORK)/$(1) \
	     VIEWS_SPEF_CORNERS="$(VIEWS_CORNERS)" VIEWS_EXTRACT=$(3) VIEWS_TIMING=$(4) \
	     flock -n -E 75 $(VIEWS_WORK)/slot$$slot \
	     timeout $(VIEWS_TIMEOUT) $(PNR_TOOL) -threads $(VIEWS_THREADS) -exit flow/views.tcl \
	     > $(VIEWS_WORK)/$(1)/views_$(2).log 2>&1; \
	     status=$$?; \
	     [ $$status -eq 75 ] || break 2; \
	   done; \
	   sleep 2; \
	 done; \
	 echo "session slot $$slot, exit status $$status" >> $(VIEWS_WORK)/$(1)/views_$(2).log; \
	 [ $$status -eq 0 ] || { tail -20 $(VIEWS_WORK)/$(1)/views_$(2).log; exit 1; }
endef

# The partitions' LEF and Liberty come from their layout; only the SPEF
# and the power-aware netlist are written here.
define views_partition_session
$(VIEWS_DIR)/$(1)/$(1).pg.v $(call views_spefs,$(1)) &: $(call views_layout,$(1),build/$(1)/final.odb) $(VIEWS_SCRIPTS)
	$$(call views_session,$(1),slow,1,0)
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_partition_session,$(level))))

# The top reads the partitions' views as its layout did. The slow session
# extracts, and the other corners read its SPEF under their own names.
VIEWS_TOP_INPUTS := constraints/$(VIEWS_TOP).func.sdc $(VIEWS_SCRIPTS) \
                    $(foreach level,$(PARTITIONS),$(call views_layout,$(level),$(filter build/$(level)/%,$(BLOCK_VIEWS))))

$(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP).pg.v $(call views_spefs,$(VIEWS_TOP)) \
$(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP).lef $(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP)_slow.lib &: \
  $(call views_layout,$(VIEWS_TOP),build/$(VIEWS_TOP)/final.odb) $(VIEWS_TOP_INPUTS)
	$(call views_session,$(VIEWS_TOP),slow,1,1)

define views_top_corner
$(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP)_$(1).lib: $(VIEWS_DIR)/$(VIEWS_TOP)/$(VIEWS_TOP)_$(1).spef $(VIEWS_TOP_INPUTS)
	$$(call views_session,$(VIEWS_TOP),$(1),0,1)
endef
$(foreach corner,$(filter-out slow,$(VIEWS_CORNERS)),$(eval $(call views_top_corner,$(corner))))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# $(1) source
views_copy = @mkdir -p $(@D); cp $(1) $@

# $(1) level
define views_copies
$(VIEWS_DIR)/$(1)/$(1).gds: $(call views_layout,$(1),build/$(1)/final.gds)
	$$(call views_copy,build/$(1)/final.gds)
$(VIEWS_DIR)/$(1)/$(1).v: $(call views_layout,$(1),build/$(1)/final.v)
	$$(call views_copy,build/$(1)/final.v)
$(VIEWS_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc
	$$(call views_copy,$$<)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_copies,$(level))))

define views_partition_copies
$(VIEWS_DIR)/$(1)/$(1).lef: $(call views_layout,$(1),build/$(1)/$(1).lef)
	$$(call views_copy,build/$(1)/$(1).lef)
$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(call views_layout,$(1),build/$(1)/$(1)_%.lib)
	$$(call views_copy,build/$(1)/$(1)_$$*.lib)
endef
$(foreach level,$(PARTITIONS),$(eval $(call views_partition_copies,$(level))))

# Rewritten only when a checksum differs, so that its date moves with the
# content of the layout results.
$(VIEWS_WORK)/%/layout.stamp: FORCE
	@mkdir -p $(@D)
	@md5sum $(call views_layout_files,$*) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

views_comma := ,
views_line  = printf '%-26s  %-46s  %s\n' $(1) "$(2)" "$(3)";

# $(1) level
define views_manifest
	@built=$$(awk '$$2 == "constraints/$(1).func.sdc" { print $$1 }' build/$(1)/final.stamp 2>/dev/null); \
	 copied=$$(md5sum < $(VIEWS_DIR)/$(1)/$(1).func.sdc | cut -d' ' -f1); \
	 note=""; [ "$$built" = "$$copied" ] || note=", not the SDC that the layout was built with"; \
	 { $(call views_line,file,view,made by) \
	   $(call views_line,$(1).gds,layout$(if $(filter $(1),$(VIEWS_TOP)), with the partitions' layouts merged in),copied from build/$(1)/final.gds) \
	   $(if $(filter $(1),$(PARTITIONS)), \
	     $(call views_line,$(1).lef,abstract: pins and obstructions,copied from build/$(1)/$(1).lef (flow/abstract.tcl)) \
	     $(foreach corner,$(VIEWS_CORNERS),$(call views_line,$(1)_$(corner).lib,timing view at $(corner),copied from build/$(1)/$(1)_$(corner).lib (flow/abstract.tcl))), \
	     $(call views_line,$(1).lef,abstract: pins and obstructions,$(PNR_TOOL) session (flow/views.tcl): write_abstract_lef$(views_comma) clipped to the outline) \
	     $(foreach corner,$(VIEWS_CORNERS),$(call views_line,$(1)_$(corner).lib,timing view at $(corner),$(PNR_TOOL) session (flow/views.tcl): write_timing_model on $(1)_$(corner).spef$(views_comma) func SDC without set_driving_cell))) \
	   $(call views_line,$(1).v,gate-level netlist,copied from build/$(1)/final.v) \
	   $(call views_line,$(1).pg.v,gate-level netlist with supply pins,$(PNR_TOOL) session (flow/views.tcl): write_verilog -include_pwr_gnd from build/$(1)/final.odb) \
	   $(foreach corner,$(VIEWS_CORNERS),$(call views_line,$(1)_$(corner).spef,parasitics for the $(corner) corner,$(PNR_TOOL) session (flow/views.tcl): extract_parasitics with the platform's rules$(views_comma) one RC model for every corner)) \
	   $(foreach mode,$(VIEWS_MODES),$(call views_line,$(1).$(mode).sdc,constraints in $(mode) mode,copied from constraints/$(1).$(mode).sdc$(if $(filter func,$(mode)),$$note))) \
	 } > $(VIEWS_DIR)/$(1)/MANIFEST.txt
endef

define views_manifest_rule
$(VIEWS_DIR)/$(1)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/$(1)/,$(call views_files,$(1))) tools/views.mk
	$$(call views_manifest,$(1))
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_manifest_rule,$(level))))

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Pin names, one a line with bus bits apart: the ports of the netlist's
# top module, the PINs of the LEF macro and the pins and buses of the
# Liberty cell.
views_verilog_pins = awk -v top=$(1) ' \
  $$1 == "module" { name = $$2; sub(/\(.*/, "", name); inside = (name == top); next } \
  $$1 == "endmodule" { inside = 0 } \
  inside && ($$1 == "input" || $$1 == "output" || $$1 == "inout") { \
    line = $$0; sub(/^[ \t]*(input|output|inout)[ \t]+/, "", line); sub(/;.*/, "", line); \
    high = ""; \
    if (match(line, /^\[[0-9]+:[0-9]+\]/)) { \
      split(substr(line, 2, RLENGTH - 2), range, ":"); high = range[1] + 0; low = range[2] + 0; \
      if (low > high) { swap = low; low = high; high = swap } \
      line = substr(line, RLENGTH + 1) } \
    count = split(line, names, /[ \t,]+/); \
    for (each = 1; each <= count; each++) { \
      if (names[each] == "") continue; \
      if (high == "") print names[each]; \
      else for (bit = low; bit <= high; bit++) print names[each] "[" bit "]" } }' $(2)

views_lef_pins = awk -v top=$(1) ' \
  $$1 == "MACRO" { inside = ($$2 == top) } \
  inside && $$1 == "PIN" { print $$2 } \
  inside && $$1 == "END" && $$2 == top { inside = 0 }' $(2)

views_liberty_pins = awk -v top=$(1) ' \
  function quoted(text) { sub(/^[^(]*\([ \t]*"?/, "", text); sub(/"?[ \t]*\).*/, "", text); return text } \
  /^[ \t]*type[ \t]*\(/ { type = quoted($$0) } \
  /^[ \t]*bit_from[ \t]*:/ { value = $$0; gsub(/[^0-9]/, "", value); from[type] = value + 0 } \
  /^[ \t]*bit_to[ \t]*:/ { value = $$0; gsub(/[^0-9]/, "", value); to[type] = value + 0 } \
  /^[ \t]*cell[ \t]*\(/ { inside = (quoted($$0) == top); if (inside) found = 1 } \
  inside && /^[ \t]*pin[ \t]*\(/ { print quoted($$0) } \
  inside && /^[ \t]*bus[ \t]*\(/ { bus = quoted($$0) } \
  inside && /^[ \t]*bus_type[ \t]*:/ { value = $$0; sub(/^[^:]*:[ \t]*"?/, "", value); sub(/"?[ \t]*;.*/, "", value); \
    buses[bus] = value } \
  END { \
    for (bus in buses) { \
      low = from[buses[bus]]; high = to[buses[bus]]; \
      if (low > high) { swap = low; low = high; high = swap } \
      for (bit = low; bit <= high; bit++) print bus "[" bit "]" } \
    if (!found) print "(no cell " top ")" }' $(2)

views_not_supply = grep -vxF $(foreach supply,$(VIEWS_SUPPLIES),-e $(supply))

# $(1) file, $(2) path named in the stamp, $(3) stamp. True if the file
# has the checksum that the stamp holds for that path.
views_stamped = [ -f $(1) ] && [ "$$(md5sum < $(1) | cut -d' ' -f1)" = "$$(awk -v name="$(2)" '$$2 == name { print $$1 }' $(3) 2>/dev/null)" ]

# $(1) level, $(2) folder of the views, $(3) scratch folder. Sets failed to
# 1 on a missing or empty view, a view without a manifest line, a SPEF cut
# short, a LEF or power-aware netlist without the supplies, or a LEF,
# Liberty or power-aware netlist whose signal pins differ from the ports of
# the netlist's top module. A layout taken as it is (VIEWS_KEEP_LAYOUT=1)
# can be older than the constraints or the partitions' views, so the
# functional SDC must be the one that the level's last layout stage read,
# and a partition's LEF and Liberty the ones that the top's floorplan read.
define views_check
	mkdir -p $(3); \
	for file in $(call views_files,$(1)) MANIFEST.txt; do \
	  [ -s $(2)/$$file ] || { echo "views: $(2)/$$file is missing or empty"; failed=1; }; \
	done; \
	$(call views_stamped,$(2)/$(1).func.sdc,constraints/$(1).func.sdc,build/$(1)/final.stamp) \
	  || { echo "views: $(2)/$(1).func.sdc is not the SDC that the layout of $(1) was built with"; failed=1; }; \
	$(if $(filter $(1),$(PARTITIONS)), \
	  for file in $(1).lef $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib); do \
	    $(call views_stamped,$(2)/$$file,build/$(1)/$$file,build/$(VIEWS_TOP)/floorplan.stamp) \
	      || { echo "views: $(2)/$$file is not the view that the layout of $(VIEWS_TOP) was built with"; failed=1; }; \
	  done;) \
	for file in $(call views_files,$(1)); do \
	  grep -q "^$$file " $(2)/MANIFEST.txt 2>/dev/null || { echo "views: $(2)/MANIFEST.txt has no line for $$file"; failed=1; }; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  [ "$$(tail -n 1 $(2)/$(1)_$$corner.spef 2>/dev/null)" = "*END" ] \
	    || { echo "views: $(2)/$(1)_$$corner.spef ends before its last net"; failed=1; }; \
	done; \
	$(call views_verilog_pins,$(1),$(2)/$(1).v) | $(views_not_supply) | sort -u > $(3)/netlist.pins; \
	[ -s $(3)/netlist.pins ] || { echo "views: $(2)/$(1).v has no module $(1) with ports"; failed=1; }; \
	$(call views_verilog_pins,$(1),$(2)/$(1).pg.v) | sort -u > $(3)/pg.all; \
	$(call views_lef_pins,$(1),$(2)/$(1).lef) | sort -u > $(3)/lef.all; \
	for view in pg lef; do \
	  for supply in $(VIEWS_SUPPLIES); do \
	    grep -qxF $$supply $(3)/$$view.all || { echo "views: $(1) $$view has no supply pin $$supply"; failed=1; }; \
	  done; \
	  $(views_not_supply) $(3)/$$view.all > $(3)/$$view.pins; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_liberty_pins,$(1),$(2)/$(1)_$$corner.lib) | sort -u > $(3)/$$corner.pins; \
	done; \
	for view in lef pg $(VIEWS_CORNERS); do \
	  if cmp -s $(3)/netlist.pins $(3)/$$view.pins; then \
	    echo "views: $(1) $$view names the $$(wc -l < $(3)/netlist.pins) signal pins of the netlist"; \
	  else \
	    echo "views: $(1) $$view differs from the netlist," \
	      "$$(comm -13 $(3)/netlist.pins $(3)/$$view.pins | wc -l) pins of its own" \
	      "($$(comm -13 $(3)/netlist.pins $(3)/$$view.pins | head -4 | paste -sd' ' -))" \
	      "and $$(comm -23 $(3)/netlist.pins $(3)/$$view.pins | wc -l) of the netlist's missing" \
	      "($$(comm -23 $(3)/netlist.pins $(3)/$$view.pins | head -4 | paste -sd' ' -))"; \
	    failed=1; \
	  fi; \
	done
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

views: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level)/MANIFEST.txt)
	@failed=0; \
	 $(foreach level,$(VIEWS_LEVELS),$(call views_check,$(level),$(VIEWS_DIR)/$(level),$(VIEWS_WORK)/check/$(level));) \
	 if [ $$failed -eq 0 ]; then echo "views: PASS"; else echo "views: FAIL"; fi; \
	 exit $$failed

# The front end's views with one LEF pin taken out, one Liberty pin renamed
# at the typical corner and the fast SPEF emptied; the other files are
# links to the real ones. The target passes only if the check fails on each
# of the three, and finds the changed LEF and Liberty apart from those that
# the top was built with.
VIEWS_BAD       := $(VIEWS_WORK)/bad
VIEWS_BAD_LEVEL := psa_frontend
VIEWS_BAD_PIN   := trace_ready

views-bad: $(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/MANIFEST.txt
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)/views
	@for file in $(call views_files,$(VIEWS_BAD_LEVEL)) MANIFEST.txt; do \
	   ln -s $(CURDIR)/$(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/$$file $(VIEWS_BAD)/views/$$file; \
	 done
	@rm $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL).lef $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_typical.lib \
	   $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_fast.spef
	@awk '$$1 == "PIN" && $$2 == "$(VIEWS_BAD_PIN)" { skip = 1 } !skip { print } \
	   skip && $$1 == "END" && $$2 == "$(VIEWS_BAD_PIN)" { skip = 0 }' \
	   $(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/$(VIEWS_BAD_LEVEL).lef > $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL).lef
	@sed 's/pin("$(VIEWS_BAD_PIN)")/pin("$(VIEWS_BAD_PIN)_n")/' \
	   $(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/$(VIEWS_BAD_LEVEL)_typical.lib > $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_typical.lib
	@: > $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_fast.spef
	@removed=$$(diff $(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/$(VIEWS_BAD_LEVEL).lef $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL).lef | grep -c "^<"); \
	 renamed=$$(diff $(VIEWS_DIR)/$(VIEWS_BAD_LEVEL)/$(VIEWS_BAD_LEVEL)_typical.lib $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_typical.lib | grep -c "^>"); \
	 [ $$removed -gt 0 ] && [ $$renamed -eq 1 ] \
	   || { echo "views-bad: the damage took $$removed LEF lines and renamed $$renamed Liberty pins, not some and 1"; exit 1; }
	@failed=0; \
	 { $(call views_check,$(VIEWS_BAD_LEVEL),$(VIEWS_BAD)/views,$(VIEWS_BAD)/check); } \
	 > $(VIEWS_BAD)/check.log; \
	 cat $(VIEWS_BAD)/check.log; \
	 [ $$failed -eq 1 ] \
	 && grep -qF "views: $(VIEWS_BAD_LEVEL) lef differs from the netlist, 0 pins of its own () and 1 of the netlist's missing ($(VIEWS_BAD_PIN))" $(VIEWS_BAD)/check.log \
	 && grep -qF "views: $(VIEWS_BAD_LEVEL) typical differs from the netlist, 1 pins of its own ($(VIEWS_BAD_PIN)_n) and 1 of the netlist's missing ($(VIEWS_BAD_PIN))" $(VIEWS_BAD)/check.log \
	 && grep -q "^views: $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_fast.spef is missing or empty" $(VIEWS_BAD)/check.log \
	 && grep -q "^views: $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL).lef is not the view that" $(VIEWS_BAD)/check.log \
	 && grep -q "^views: $(VIEWS_BAD)/views/$(VIEWS_BAD_LEVEL)_typical.lib is not the view that" $(VIEWS_BAD)/check.log \
	 && echo "views-bad: the check failed as expected"
