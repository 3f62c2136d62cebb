# synthesis, floorplan and placement through the OpenROAD flow scripts
#
# Each stage depends on a hash of what goes into it, so a stage reruns only when the content of its
# inputs changes, and the flow restarts from the first stage that changed.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/ashburton_mimo/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/ashburton_mimo/base
FLOW_STAMPS   = $(FLOW_WORK)/stamps

# the platform sets its own list, which drops DFFHQx4 unless it is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) \
  ASHBURTON_RTL="$(abspath $(FLOW_RTL))" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/settings/synthesis.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/settings/floorplan.mk \
  $(FLOW_ROOT)/constraints/flow.sdc $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/global_route_layers.tcl \
  $(FLOW_ROOT)/flow/floorplan_plan.tcl \
  $(FLOW_ROOT)/flow/outline.tcl $(FLOW_ROOT)/flow/pins.tcl $(FLOW_ROOT)/flow/scan_replace.tcl \
  $(FLOW_ROOT)/flow/macros.tcl $(FLOW_ROOT)/flow/blockages.tcl $(FLOW_ROOT)/flow/power_grid.tcl
FLOW_PLACE_INPUTS = $(FLOW_ROOT)/flow/settings/placement.mk $(FLOW_ROOT)/flow/scan_stitch.tcl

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

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash flow-force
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

.PHONY: synth floorplan global-place place
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb
