# each stage depends on a hash of its inputs' content, so the flow restarts from the first stage that changed
FLOW_HOME    ?= /opt/orfs/flow
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_CORES   ?= 10
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ashburton_mimo/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/ashburton_mimo/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps

# the platform sets its own list, which drops DFFHQx4 unless it is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  ASHBURTON_RTL="$(abspath $(FLOW_RTL))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/settings/synthesis.mk \
  $(FLOW_ROOT)/flow/synthesis.tcl $(FLOW_ROOT)/flow/adders.v
FLOW_FLOORPLAN_INPUTS = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/settings/floorplan.mk \
  $(FLOW_ROOT)/constraints/flow.sdc $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/global_route_layers.tcl \
  $(FLOW_ROOT)/flow/floorplan_plan.tcl \
  $(FLOW_ROOT)/flow/outline.tcl $(FLOW_ROOT)/flow/outline_rule.tcl $(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/scan_replace.tcl \
  $(FLOW_ROOT)/flow/macros.tcl $(FLOW_ROOT)/flow/blockages.tcl $(FLOW_ROOT)/flow/eco_columns.tcl \
  $(FLOW_ROOT)/flow/power_grid.tcl
FLOW_PLACE_INPUTS = $(FLOW_ROOT)/flow/settings/placement.mk $(FLOW_ROOT)/flow/global_place_post.tcl \
  $(FLOW_ROOT)/flow/bus_bands.tcl $(FLOW_ROOT)/flow/scan_stitch.tcl $(FLOW_ROOT)/flow/place_repair.tcl

# hash of the named files and text; the stamp is rewritten only when the hash changes
define flow_hash
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(1) | sha256sum; echo '$(2)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_STAMPS)/synth.hash: flow-force
	$(call flow_hash,$(FLOW_SYNTH_INPUTS),$(FLOW_DONT_USE) $(FLOW_RTL))

# the floorplan follows the netlist's content, not the run that wrote it
$(FLOW_STAMPS)/floorplan.hash: $(FLOW_RESULTS)/1_synth.odb flow-force
	$(call flow_hash,$(FLOW_RESULTS)/1_2_yosys.v $(FLOW_FLOORPLAN_INPUTS),$(FLOW_DONT_USE))

$(FLOW_STAMPS)/place.hash: $(FLOW_RESULTS)/2_floorplan.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/floorplan.hash $(FLOW_PLACE_INPUTS),$(FLOW_DONT_USE))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(FLOW_ORFS) synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	cp $(FLOW_ROOT)/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/place.hash
	$(FLOW_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

FLOW_CTS_INPUTS = $(FLOW_ROOT)/flow/settings/clock_tree.mk $(FLOW_ROOT)/flow/cts_pre.tcl $(FLOW_ROOT)/flow/cts_post.tcl \
  $(FLOW_ROOT)/flow/clock_arrivals.tcl \
  $(FLOW_ROOT)/flow/vt_share.tcl
FLOW_ROUTE_INPUTS = $(FLOW_ROOT)/flow/settings/routing.mk $(FLOW_ROOT)/flow/global_route_pre.tcl

$(FLOW_STAMPS)/cts.hash: $(FLOW_RESULTS)/3_place.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/place.hash $(FLOW_CTS_INPUTS),$(FLOW_DONT_USE))

$(FLOW_STAMPS)/route.hash: $(FLOW_RESULTS)/4_cts.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/cts.hash $(FLOW_ROUTE_INPUTS),$(FLOW_DONT_USE))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash
	$(FLOW_ORFS) do-4_1_cts do-4_cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.hash
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_ORFS) do-5_3_fillcell

# repair on the routed database: it runs on every build, and with nothing to repair writes the database back;
# it reads the project's constraints after each extraction, not the stage's written copy
FLOW_REPAIR_INPUTS = $(FLOW_ROOT)/flow/route_repair.tcl $(FLOW_ROOT)/flow/reroute.tcl

$(FLOW_STAMPS)/repair.hash: $(FLOW_RESULTS)/5_3_fillcell.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/route.hash $(FLOW_REPAIR_INPUTS),$(FLOW_DONT_USE))

# a second round runs on the first's output when its new routing left a miss (REPAIR_AGAIN); the check below
# judges what the last round left
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/repair.hash
	rm -f $(FLOW_RESULTS)/5_4_route_repair.again
	REPAIR_INPUT=5_3_fillcell.odb REPAIR_SDC=$(FLOW_ROOT)/constraints/flow.sdc REPAIR_OUTPUT=5_route.odb \
	  REPAIR_REPORT=$(FLOW_REPORTS)/5_4_route_repair.txt REPAIR_AGAIN=$(FLOW_RESULTS)/5_4_route_repair.again \
	  $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair
	if [ -f $(FLOW_RESULTS)/5_4_route_repair.again ]; then \
	  REPAIR_INPUT=5_route.odb REPAIR_SDC=$(FLOW_ROOT)/constraints/flow.sdc REPAIR_OUTPUT=5_route.odb \
	    REPAIR_REPORT=$(FLOW_REPORTS)/5_4_route_repair_2.txt \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair_2; \
	fi
	$(FLOW_ORFS) do-5_route.sdc

# timing of the repaired base after the stage's last routing on a new extraction (flow/route_check.tcl), one
# session for each corner; as with the ECO's check, a failed check leaves no stamp, so the next make runs it again
# database, constraints, summary and flow variant; the slow session writes the SPEF beside the summary and the
# fast one reads it, each corner's summary and log take the summary's name with the corner's, and both corners
# are timed before a miss at either fails the check
route_check_corner = ROUTE_CHECK_DATABASE=$(1) ROUTE_CHECK_SDC=$(2) ROUTE_CHECK_CORNER=$(5) \
  ROUTE_CHECK_EXTRACT=$(if $(filter slow,$(5)),1,0) ROUTE_CHECK_REPORT=$(3:.txt=_$(5).txt) ROUTE_CHECK_SPEF=$(3:.txt=.spef) \
  $(FLOW_ORFS) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_check.tcl \
  RUN_LOG_NAME_STEM=$(basename $(notdir $(3)))_$(5)
route_check = rm -f $(3:.txt=.spef) $(3:.txt=_slow.txt) $(3:.txt=_fast.txt) && { corner_failed=0; \
  $(call route_check_corner,$(1),$(2),$(3),$(4),slow) || corner_failed=1; \
  $(call route_check_corner,$(1),$(2),$(3),$(4),fast) || corner_failed=1; \
  test $$corner_failed -eq 0; }

FLOW_ROUTE_CHECK_INPUTS = $(FLOW_ROOT)/flow/route_check.tcl $(FLOW_ROOT)/flow/reroute.tcl
FLOW_ROUTE_CHECK_REPORT = $(FLOW_REPORTS)/5_4_route_repair_check.txt

$(FLOW_STAMPS)/route_check.hash: $(FLOW_RESULTS)/5_route.odb flow-force
	$(call flow_hash,$(FLOW_STAMPS)/repair.hash $(FLOW_ROUTE_CHECK_INPUTS),$(FLOW_DONT_USE))

$(FLOW_STAMPS)/route_check.pass: $(FLOW_STAMPS)/route_check.hash $(FLOW_RESULTS)/5_route.odb
	rm -f $@
	$(call route_check,$(FLOW_RESULTS)/5_route.odb,$(FLOW_ROOT)/constraints/flow.sdc,$(FLOW_ROUTE_CHECK_REPORT),base)
	touch $@

# a timing check ($(1), the command; $(2), its summary, which each corner's session writes with the corner's
# name; $(3), its name) on constraints too tight must fail on setup, hold, slew and capacitance, and a run
# without those lines did not run at all
define timing_check_bad
	status=0; { $(1); } > $(2:.txt=.log) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(3) passed the base against constraints too tight"; exit 1; fi; \
	for miss in "setup at slow" "hold at fast" "slew at slow" "capacitance at slow"; do \
	  grep -q "^FAIL $$miss: " $(2:.txt=_slow.txt) $(2:.txt=_fast.txt) || \
	    { tail -20 $(2:.txt=.log); echo "$(3) did not report the $$miss miss"; exit 1; }; \
	done
	cat $(2:.txt=_slow.txt) $(2:.txt=_fast.txt)
	@echo "$(3) failed the base against constraints too tight, as it must"
endef

FLOW_ROUTE_BAD_REPORT = $(FLOW_WORK)/reports/asap7/ashburton_mimo/route_check_bad/route_check_bad.txt

.PHONY: route-check-bad
route-check-bad: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(dir $(FLOW_ROUTE_BAD_REPORT))
	mkdir -p $(dir $(FLOW_ROUTE_BAD_REPORT))
	$(call timing_check_bad,$(call route_check,$(FLOW_RESULTS)/5_route.odb,$(FLOW_ROOT)/tests/cases/constraints_too_tight.sdc,$(FLOW_ROUTE_BAD_REPORT),route_check_bad),$(FLOW_ROUTE_BAD_REPORT),route_check)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb | $(FLOW_STAMPS)/route_check.pass
	$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# KLayout's DEF reader would draw some wire ends of the router short of the database, so the DEF is first
# rewritten without the points that add no metal (scripts/def_wire_ends.py)
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_ROOT)/scripts/def_wire_ends.py
	python3 $(FLOW_ROOT)/scripts/def_wire_ends.py $(FLOW_RESULTS)/6_final.def
	$(FLOW_ORFS) do-gds

.PHONY: cts global-route detail-route fill route-repair final gds
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
detail-route: $(FLOW_RESULTS)/5_2_route.odb
fill: $(FLOW_RESULTS)/5_3_fillcell.odb
route-repair: $(FLOW_STAMPS)/route_check.pass
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

.PHONY: synth floorplan global-place place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb

# checks on the placed database: flow constraints, macros and supplies, then sign-off's early run and the floorplan targets
FLOW_CHECK_DATABASE ?= 3_3_place_gp.odb
flow_check_floorplan = CHECK_ODB=$(1) CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
  CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan

.PHONY: flow-checks check-floorplan check-floorplan-bad ci-flow
flow-checks: global-place
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode CHECK_DATABASE=$(FLOW_CHECK_DATABASE) $(FLOW_ORFS) run \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode || exit 1; \
	done

check-floorplan: global-place
	$(call flow_check_floorplan,$(FLOW_RESULTS)/$(FLOW_CHECK_DATABASE))

# the check must fail on a database with a turned macro, a moved pin and a broken chain
check-floorplan-bad: global-place
	CHECK_ODB=$(FLOW_RESULTS)/$(FLOW_CHECK_DATABASE) BAD_ODB=$(FLOW_WORK)/check_floorplan_bad.odb \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/tests/cases/check_floorplan_bad.tcl
	if $(call flow_check_floorplan,$(FLOW_WORK)/check_floorplan_bad.odb) \
	  > $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad database"; exit 1; \
	else grep FAIL $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan failed the bad database, as it must"; fi

ci-flow: flow-checks
	cd $(FLOW_ROOT) && signoff run signoff/ashburton_mimo.toml --early $(FLOW_RESULTS)/$(FLOW_CHECK_DATABASE)
	$(call flow_check_floorplan,$(FLOW_RESULTS)/$(FLOW_CHECK_DATABASE))
	$(MAKE) -j1 -C $(FLOW_ROOT) check-floorplan-bad

# setup repair at placement, and the worst paths for the notes
$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing

FLOW_NOTES ?= $(FLOW_ROOT)/build/notes

.PHONY: place-repair place-paths
place-repair: $(FLOW_RESULTS)/3_6_place_repair_timing.odb

place-paths: place-repair
	mkdir -p $(FLOW_NOTES)
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	  REPORT_DATABASE=$$stage.odb REPORT_STAGE=$$stage REPORT_FILE=$(FLOW_NOTES)/paths.txt \
	    $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done

# the layout picture of the final database, for the run records; it reads what the flow left and starts no stage
flow_variable = $$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) print-$(1) | sed -n 's/^$(1): //p')

flow_picture = test -f $(1)/6_final.def && mkdir -p $(FLOW_NOTES) && \
  klayout -zz -r $(FLOW_ROOT)/scripts/layout_picture.py -rd def=$(1)/6_final.def \
  -rd lefs="$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)" \
  -rd png=$(FLOW_NOTES)/$(2).png -rd title="$(3)"

.PHONY: picture
picture:
	$(call flow_picture,$(FLOW_RESULTS),layout,ashburton_mimo base)

# hand-off views of a final database ($(1), results; $(2), views; $(3), the project's constraints), one OpenROAD
# session for each corner, each of which sources the constraints on the routed SPEF and writes its own copy
# the slow session also writes the abstract, netlist, SPEF, pin order and clock cells, and the fast session
# reads the SPEF
FLOW_VIEWS ?= $(FLOW_ROOT)/build/views
FLOW_VIEWS_INPUTS = $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/reroute.tcl $(FLOW_ROOT)/constraints/flow.sdc
flow_views = VIEWS_DATABASE=$(1)/6_final.odb VIEWS_SDC=$(5) VIEWS_DIR=$(2) \
  VIEWS_CORNER=$(3) VIEWS_SHARED=$(4) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(notdir $(2))_$(3)

define flow_view_set
	rm -rf $(2)
	$(call flow_views,$(1),$(2),slow,1,$(3))
	$(call flow_views,$(1),$(2),fast,0,$(3))
	for view in .lef _slow.lib _fast.lib .v _slow.sdc _fast.sdc .spef _pins.txt _clock_cells.txt; do \
	  test -s $(2)/ashburton_mimo$$view || { echo "views: $(2)/ashburton_mimo$$view was not written"; rm -f $@; exit 1; }; \
	done
endef

$(FLOW_VIEWS)/base/ashburton_mimo_fast.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_VIEWS_INPUTS)
	$(call flow_view_set,$(FLOW_RESULTS),$(FLOW_VIEWS)/base,$(FLOW_ROOT)/constraints/flow.sdc)

.PHONY: views-base
views-base: $(FLOW_VIEWS)/base/ashburton_mimo_fast.lib
