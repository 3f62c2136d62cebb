# targets that the sign-off command does not measure
MEASURE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MEASURE_WORK    ?= $(MEASURE_ROOT)/build/measure
MEASURE_RESULTS ?= $(MEASURE_ROOT)/build/flow/results/asap7/ashburton_mimo/base
FLOW_HOME       ?= /opt/orfs/flow

# make measure STAGE=3_place, or DB=... SPEF=... for any database
STAGE ?= 6_final
DB    ?= $(MEASURE_RESULTS)/$(STAGE).odb
SPEF  ?= $(if $(filter 6_final,$(STAGE)),$(wildcard $(MEASURE_RESULTS)/6_final.spef))

# Liberty of each corner as the flow's configuration lists it. The flow's make runs without this
# make's command line, which would otherwise pass DB and STAGE on to it.
measure_libs = $$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(MEASURE_ROOT)/flow/config.mk WORK_HOME=$(MEASURE_WORK)/orfs print-$(1) | sed -n 's/^$(1): //p')

measure_run = MEASURE_SLOW_LIBS="$(call measure_libs,SLOW_LIB_FILES)" \
  MEASURE_FAST_LIBS="$(call measure_libs,FAST_LIB_FILES)" \
  MEASURE_PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -no_splash -exit $(MEASURE_ROOT)/scripts/measure.tcl

.PHONY: measure measure-eco dd-loop measure-bad

measure:
	MEASURE_DB=$(DB) MEASURE_SPEF="$(SPEF)" MEASURE_STAGE=$(STAGE) MEASURE_OUT=$(MEASURE_WORK)/$(STAGE) $(measure_run)

# the ECO revision's database, against the same targets
ECO_MEASURE_RESULTS ?= $(MEASURE_ROOT)/build/flow/results/asap7/ashburton_mimo/eco

measure-eco:
	MEASURE_DB=$(ECO_MEASURE_RESULTS)/6_final.odb MEASURE_SPEF=$(ECO_MEASURE_RESULTS)/6_final.spef MEASURE_STAGE=eco \
	  MEASURE_FLOORPLAN_DB=$(MEASURE_RESULTS)/2_floorplan.odb \
	  MEASURE_OUT=$(MEASURE_WORK)/eco $(measure_run)

dd-loop:
	$(MEASURE_ROOT)/scripts/dd_loop --work $(MEASURE_WORK)/dd_loop

# each bad input must make the script fail, with a figure judged MISS for the measurement that it breaks
BAD_FLOORPLAN_DB ?= $(MEASURE_RESULTS)/2_floorplan.odb
BAD_SYNTH_DB     ?= $(MEASURE_RESULTS)/1_synth.odb
BAD_PLACED_DB    ?= $(MEASURE_RESULTS)/3_place.odb
BAD_TREE_DB      ?= $(MEASURE_RESULTS)/4_cts.odb
BAD_WORK         := $(MEASURE_WORK)/bad
BAD_MISSES       := $(MEASURE_ROOT)/tests/cases/measure_misses_none

# expect_miss LOG, KEYS: the run failed, and each key has a measured figure judged MISS
expect_miss = status=$$?; \
  if [ $$status -eq 0 ]; then echo "measure-bad: the script passed $(1)"; exit 1; fi; \
  for key in $(2); do \
    grep -E "^$$key [0-9.]+(%|ps)? \S+ MISS$$" $(1) || { echo "measure-bad: no MISS figure for $$key in $(1)"; exit 1; }; \
  done

measure-bad:
	rm -rf $(BAD_WORK)
	mkdir -p $(BAD_WORK)/missing $(BAD_WORK)/cells $(BAD_WORK)/clock $(BAD_WORK)/outline
	MEASURE_DB=$(BAD_WORK)/missing/none.odb MEASURE_MISSES=$(BAD_MISSES) MEASURE_OUT=$(BAD_WORK)/missing \
	  $(measure_run) > $(BAD_WORK)/missing.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then echo "measure-bad: the script passed a missing database"; exit 1; fi; \
	  grep -c " unmeasured .* MISS$$" $(BAD_WORK)/missing.log | grep -qx 10 || { echo "measure-bad: a key was measured without a database"; exit 1; }
	BAD_KIND=cells BAD_SOURCE=$(BAD_PLACED_DB) BAD_FLOORPLAN_SOURCE=$(BAD_FLOORPLAN_DB) BAD_SYNTH_SOURCE=$(BAD_SYNTH_DB) BAD_OUT=$(BAD_WORK)/cells \
	  openroad -no_init -no_splash -exit $(MEASURE_ROOT)/tests/cases/measure_bad.tcl
	MEASURE_DB=$(BAD_WORK)/cells/layout.odb MEASURE_FLOORPLAN_DB=$(BAD_FLOORPLAN_DB) MEASURE_SYNTH_DB=$(BAD_WORK)/cells/1_synth.odb \
	  MEASURE_MISSES=$(BAD_MISSES) MEASURE_OUT=$(BAD_WORK)/cells \
	  MEASURE_CORNERS=none $(measure_run) > $(BAD_WORK)/cells.log 2>&1; \
	  $(call expect_miss,$(BAD_WORK)/cells.log,utilization slvt_share instances)
	BAD_KIND=outline BAD_SOURCE=$(BAD_FLOORPLAN_DB) BAD_OUT=$(BAD_WORK)/outline \
	  openroad -no_init -no_splash -exit $(MEASURE_ROOT)/tests/cases/measure_bad.tcl
	MEASURE_DB=$(BAD_PLACED_DB) MEASURE_FLOORPLAN_DB=$(BAD_WORK)/outline/2_floorplan.odb MEASURE_SYNTH_DB=$(BAD_SYNTH_DB) \
	  MEASURE_MISSES=$(BAD_MISSES) MEASURE_OUT=$(BAD_WORK)/outline \
	  MEASURE_CORNERS=none $(measure_run) > $(BAD_WORK)/outline.log 2>&1; \
	  $(call expect_miss,$(BAD_WORK)/outline.log,outline)
	MEASURE_DB=$(BAD_PLACED_DB) MEASURE_MISSES=$(BAD_MISSES) MEASURE_OUT=$(BAD_WORK)/placed \
	  MEASURE_CORNERS=slow $(measure_run) > $(BAD_WORK)/placed.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then echo "measure-bad: the script passed a database without a tree"; exit 1; fi; \
	  grep -E "^core_clk_skew_slow unmeasured .* MISS$$" $(BAD_WORK)/placed.log && grep -q "no clock tree" $(BAD_WORK)/placed.log \
	  || { echo "measure-bad: skew of a database without a tree was not refused"; exit 1; }
	BAD_KIND=clock BAD_SOURCE=$(BAD_TREE_DB) BAD_OUT=$(BAD_WORK)/clock \
	  openroad -no_init -no_splash -exit $(MEASURE_ROOT)/tests/cases/measure_bad.tcl
	MEASURE_DB=$(BAD_WORK)/clock/layout.odb MEASURE_FLOORPLAN_DB=$(BAD_FLOORPLAN_DB) MEASURE_MISSES=$(BAD_MISSES) \
	  MEASURE_OUT=$(BAD_WORK)/clock MEASURE_CORNERS=slow $(measure_run) > $(BAD_WORK)/clock.log 2>&1; \
	  $(call expect_miss,$(BAD_WORK)/clock.log,core_clk_skew_slow core_clk_skew_macros_slow bus_arrival_slow)
	$(MEASURE_ROOT)/tests/cases/dd_loop_slow.py $(BAD_WORK)/rtl
	MEASURE_MISSES=$(BAD_MISSES) $(MEASURE_ROOT)/scripts/dd_loop --rtl $(BAD_WORK)/rtl --work $(BAD_WORK)/dd_loop \
	  > $(BAD_WORK)/dd_loop.log 2>&1; \
	  $(call expect_miss,$(BAD_WORK)/dd_loop.log,dd_loop)
	@echo "measure-bad: every measurement failed its bad input, as it must"
