# ECO revision: eco/eco.tcl on a copy of the routed base, then the flow's final report and GDS in a variant of
# its own, so that the base's database and GDS stay as the base's stages built them
ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/ashburton_mimo/eco
ECO_REPORTS  = $(FLOW_WORK)/reports/asap7/ashburton_mimo/eco
ECO_INPUTS   = $(ECO_ROOT)/eco/eco.tcl $(ECO_ROOT)/flow/reroute.tcl $(ECO_ROOT)/eco/flow.sdc $(ECO_ROOT)/constraints/flow.sdc
ECO_ORFS     = $(FLOW_ORFS) FLOW_VARIANT=eco

$(FLOW_STAMPS)/eco.hash: $(FLOW_RESULTS)/6_final.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/repair.hash $(ECO_INPUTS),$(FLOW_DONT_USE))

$(ECO_RESULTS)/5_eco_route.odb: $(FLOW_STAMPS)/eco.hash
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_base.odb
	ECO_BASE=$(ECO_RESULTS)/5_eco_base.odb ECO_SDC=$(ECO_ROOT)/eco/flow.sdc ECO_REPORT=$(ECO_REPORTS)/5_eco.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco
	mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_eco_route.odb
	mv $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_eco_route.sdc

# repair of the routed revision on its own extraction, routing the whole design again once anything changed
# (eco/eco_repair.tcl)
ECO_REPAIR_INPUTS = $(ECO_ROOT)/eco/eco_extract.tcl $(ECO_ROOT)/eco/eco_repair.tcl $(ECO_ROOT)/flow/reroute.tcl

$(FLOW_STAMPS)/eco_repair.hash: $(ECO_RESULTS)/5_eco_route.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/eco.hash $(ECO_REPAIR_INPUTS),$(FLOW_DONT_USE))

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_STAMPS)/eco_repair.hash
	ECO_REPAIR_INPUT=5_eco_route.odb ECO_REPAIR_SPEF=$(ECO_RESULTS)/5_eco_route.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	ECO_REPAIR_INPUT=5_eco_route.odb ECO_REPAIR_SPEF=$(ECO_RESULTS)/5_eco_route.spef ECO_SDC=$(ECO_ROOT)/eco/flow.sdc \
	  ECO_REPAIR_REPORT=$(ECO_REPORTS)/5_eco_repair.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco_repair.tcl RUN_LOG_NAME_STEM=5_eco_repair

# timing of the repaired revision after the stage's last routing, on its own extraction, one session for each
# corner (eco/eco_check.tcl); the check keeps a stamp of its own, so that a change to it runs it again without the
# repair, and a failed check leaves no stamp, so that the next make runs it again and fails again
ECO_CHECK_INPUTS = $(ECO_ROOT)/eco/eco_extract.tcl $(ECO_ROOT)/eco/eco_check.tcl $(ECO_ROOT)/flow/reroute.tcl

# variant, database in its results, constraints, summary; each corner's summary and log take the summary's name
# with the corner's, and both corners are timed before a miss at either fails the check
eco_check_results = $(FLOW_WORK)/results/asap7/ashburton_mimo/$(1)
eco_check_corner = ECO_CHECK_DATABASE=$(call eco_check_results,$(1))/$(2).odb ECO_CHECK_SDC=$(3) \
    ECO_CHECK_SPEF=$(call eco_check_results,$(1))/$(2).spef ECO_CHECK_CORNER=$(5) ECO_CHECK_REPORT=$(4:.txt=_$(5).txt) \
    $(FLOW_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco_check.tcl \
    RUN_LOG_NAME_STEM=$(basename $(notdir $(4)))_$(5)
eco_check = rm -f $(4:.txt=_slow.txt) $(4:.txt=_fast.txt) && \
  ECO_REPAIR_INPUT=$(2).odb ECO_REPAIR_SPEF=$(call eco_check_results,$(1))/$(2).spef \
    $(FLOW_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(ECO_ROOT)/eco/eco_extract.tcl \
    RUN_LOG_NAME_STEM=$(basename $(notdir $(4)))_extract && { corner_failed=0; \
  $(call eco_check_corner,$(1),$(2),$(3),$(4),slow) || corner_failed=1; \
  $(call eco_check_corner,$(1),$(2),$(3),$(4),fast) || corner_failed=1; \
  test $$corner_failed -eq 0; }

$(FLOW_STAMPS)/eco_check.hash: $(ECO_RESULTS)/6_1_fill.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/eco_repair.hash $(ECO_CHECK_INPUTS),$(FLOW_DONT_USE))

$(FLOW_STAMPS)/eco_check.pass: $(FLOW_STAMPS)/eco_check.hash $(ECO_RESULTS)/6_1_fill.odb
	rm -f $@
	$(call eco_check,eco,6_1_fill,$(ECO_ROOT)/eco/flow.sdc,$(ECO_REPORTS)/5_eco_repair_check.txt)
	touch $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb | $(FLOW_STAMPS)/eco_check.pass
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_ROOT)/scripts/def_wire_ends.py
	python3 $(ECO_ROOT)/scripts/def_wire_ends.py $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

.PHONY: eco eco-signoff-run picture-eco
eco: $(ECO_RESULTS)/6_final.gds

picture-eco:
	$(call flow_picture,$(ECO_RESULTS),layout_eco,ashburton_mimo ECO revision)

eco-signoff-run: eco
	signoff run signoff/ashburton_mimo_eco.toml -j $(SIGNOFF_CORES) --record

.PHONY: eco-release-run
eco-release-run: eco
	signoff run signoff/ashburton_mimo_eco.toml -j $(SIGNOFF_CORES) --release --out build/signoff/release/ashburton_mimo_eco

# the base's routed database against its own constraints made too tight (tests/cases/constraints_too_tight.sdc)
ECO_BAD_RESULTS = $(call eco_check_results,eco_check_bad)
ECO_BAD_REPORT  = $(FLOW_WORK)/reports/asap7/ashburton_mimo/eco_check_bad/eco_check_bad.txt

.PHONY: eco-check-bad
eco-check-bad: $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_BAD_RESULTS) $(dir $(ECO_BAD_REPORT))
	mkdir -p $(ECO_BAD_RESULTS) $(dir $(ECO_BAD_REPORT))
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_BAD_RESULTS)/6_final.odb
	$(call timing_check_bad,$(call eco_check,eco_check_bad,6_final,$(ECO_ROOT)/tests/cases/constraints_too_tight.sdc,$(ECO_BAD_REPORT)),$(ECO_BAD_REPORT),eco_check)

# views of the revision, and its clock cells against the base's, which must be the same cells in the same places
$(FLOW_VIEWS)/eco/ashburton_mimo_fast.lib: $(ECO_RESULTS)/6_final.odb $(FLOW_VIEWS_INPUTS) $(ECO_ROOT)/eco/flow.sdc
	$(call flow_view_set,$(ECO_RESULTS),$(FLOW_VIEWS)/eco,$(ECO_ROOT)/eco/flow.sdc)

clock_compare = { echo "clock cells (instance master x_um y_um orientation) of $(1) and $(2)"; \
  echo "$$(grep -vc '^\#' $(1)) and $$(grep -vc '^\#' $(2)) cells"; \
  diff $(1) $(2) && echo "unchanged: every clock cell has the same master, place and orientation"; }

$(FLOW_VIEWS)/clock_cells_compare.txt: $(FLOW_VIEWS)/base/ashburton_mimo_fast.lib $(FLOW_VIEWS)/eco/ashburton_mimo_fast.lib
	$(call clock_compare,$(FLOW_VIEWS)/base/ashburton_mimo_clock_cells.txt,$(FLOW_VIEWS)/eco/ashburton_mimo_clock_cells.txt) \
	  > $@.new || { cat $@.new; echo "views: the clock cells of the revisions differ"; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# one clock cell moved by a site must fail the comparison
.PHONY: clock-cells-bad
clock-cells-bad: $(FLOW_VIEWS)/base/ashburton_mimo_fast.lib
	awk '!/^#/ && !done { $$3 = sprintf("%.3f", $$3 + 0.054); done = 1 } { print }' \
	  $(FLOW_VIEWS)/base/ashburton_mimo_clock_cells.txt > $(FLOW_VIEWS)/clock_cells_bad.txt
	if $(call clock_compare,$(FLOW_VIEWS)/base/ashburton_mimo_clock_cells.txt,$(FLOW_VIEWS)/clock_cells_bad.txt) \
	  > $(FLOW_VIEWS)/clock_cells_compare_bad.txt; then \
	  echo "the clock cell comparison passed a moved cell"; exit 1; \
	else grep '^[<>]' $(FLOW_VIEWS)/clock_cells_compare_bad.txt; echo "the clock cell comparison failed a moved cell, as it must"; fi

.PHONY: views-eco
views-eco: $(FLOW_VIEWS)/eco/ashburton_mimo_fast.lib

# pins of the revision against the base's: the through-bus pins 39.984 um west, every other pin in place
$(FLOW_VIEWS)/pins_compare.txt: $(FLOW_VIEWS)/base/ashburton_mimo_fast.lib $(FLOW_VIEWS)/eco/ashburton_mimo_fast.lib
	python3 $(ECO_ROOT)/scripts/compare_pins.py $(FLOW_VIEWS)/base/ashburton_mimo_pins.txt \
	  $(FLOW_VIEWS)/eco/ashburton_mimo_pins.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# the base compared with itself has no moved bus pin, and must fail
.PHONY: compare-pins-bad
compare-pins-bad: $(FLOW_VIEWS)/base/ashburton_mimo_fast.lib
	if python3 $(ECO_ROOT)/scripts/compare_pins.py $(FLOW_VIEWS)/base/ashburton_mimo_pins.txt \
	  $(FLOW_VIEWS)/base/ashburton_mimo_pins.txt > $(FLOW_VIEWS)/pins_compare_bad.txt 2>&1; then \
	  echo "compare_pins passed the base against itself"; exit 1; \
	else tail -1 $(FLOW_VIEWS)/pins_compare_bad.txt; echo "compare_pins failed the base against itself, as it must"; fi
