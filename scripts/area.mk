# standard-cell area by unit and by kind, of the synthesized netlist and of the routed database
AREA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
AREA_WORK    ?= $(AREA_ROOT)/build/area
AREA_RESULTS ?= $(AREA_ROOT)/build/flow/results/asap7/ashburton_mimo/base
AREA_REPORTS ?= $(AREA_ROOT)/build/flow/reports/asap7/ashburton_mimo/base
AREA_NETLIST ?= $(AREA_RESULTS)/1_2_yosys.v
AREA_STAT    ?= $(AREA_REPORTS)/synth_stat.txt
AREA_ODB     ?= $(AREA_RESULTS)/6_final.odb
PYTHON       ?= python3

area_table = $(PYTHON) $(AREA_ROOT)/scripts/area_table.py --lef $(call flow_variable,SC_LEF) $(call flow_variable,ADDITIONAL_LEFS)

.PHONY: area area-synthesis area-bad

area-synthesis:
	$(area_table) --netlist $(AREA_NETLIST) --stat $(AREA_STAT) --out $(AREA_WORK)/synthesis.rst

area:
	rm -f $(AREA_WORK)/instances.tsv
	AREA_ODB=$(AREA_ODB) AREA_INSTANCES=$(AREA_WORK)/instances.tsv \
	  openroad -no_init -no_splash -threads 1 -exit $(AREA_ROOT)/scripts/area_instances.tcl
	$(area_table) --netlist $(AREA_NETLIST) --stat $(AREA_STAT) --instances $(AREA_WORK)/instances.tsv \
	  --out $(AREA_WORK)/area.rst

# expect_fail LOG, TEXT: the run ended with status 1 and printed the FAIL line
expect_fail = status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q '^area: FAIL $(2)' $(1); then \
    tail -5 $(1); echo "area-bad: no FAIL for $(2) in $(1)"; exit 1; \
  fi; grep '^area: FAIL' $(1)

# a missing netlist, a cell of a master that no LEF holds, and a database instance that the flow would not name
area-bad:
	rm -rf $(AREA_WORK)/bad
	mkdir -p $(AREA_WORK)/bad
	$(area_table) --netlist $(AREA_WORK)/bad/none.v --stat $(AREA_STAT) > $(AREA_WORK)/bad/missing.log 2>&1; \
	  $(call expect_fail,$(AREA_WORK)/bad/missing.log,netlist .* is missing)
	sed '0,/^  INVx1_ASAP7_75t_R /s//  INVx1_ASAP7_75t_Q /' $(AREA_NETLIST) > $(AREA_WORK)/bad/unknown.v
	$(area_table) --netlist $(AREA_WORK)/bad/unknown.v --stat $(AREA_STAT) > $(AREA_WORK)/bad/unknown.log 2>&1; \
	  $(call expect_fail,$(AREA_WORK)/bad/unknown.log,unknown master INVx1_ASAP7_75t_Q)
	printf 'units 1000\nstray_buffer\tBUFx2_ASAP7_75t_L\tCORE\t324\t270\n' > $(AREA_WORK)/bad/stray.tsv
	$(area_table) --netlist $(AREA_NETLIST) --stat $(AREA_STAT) --instances $(AREA_WORK)/bad/stray.tsv \
	  > $(AREA_WORK)/bad/stray.log 2>&1; \
	  $(call expect_fail,$(AREA_WORK)/bad/stray.log,1 database instances fit no kind)
	@echo "area-bad: the table failed each bad input, as it must"
