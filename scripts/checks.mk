# a -bad target accepts only exit 1 with FAIL lines, never exit 2, which means the check could not run
CHECKS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_WORK  ?= $(CHECKS_ROOT)/build/checks
PYTHON       ?= python3
SCAN_NETLIST ?= $(CHECKS_ROOT)/build/flow/results/asap7/ashburton_mimo/base/6_final.v
SCAN_SIM     ?= verilator
SCAN_JOBS    ?= 8

scan_shift = $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(1) $(2) --sim $(SCAN_SIM) --jobs $(SCAN_JOBS)
four_state = $(PYTHON) $(CHECKS_ROOT)/scripts/four_state.py $(1)
memory_gates = $(PYTHON) $(CHECKS_ROOT)/scripts/memory_gates.py $(1)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad memory-gates memory-gates-bad

scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_WORK)/scan_shift)

# one register's SI moved to its functional D net
scan-shift-bad:
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/scan_shift_bad.py $(SCAN_NETLIST) $(CHECKS_WORK)/scan_shift_bad/bad.v
	status=0; $(call scan_shift,$(CHECKS_WORK)/scan_shift_bad/bad.v,$(CHECKS_WORK)/scan_shift_bad) \
	  > $(CHECKS_WORK)/scan_shift_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "scan_shift passed a netlist with a broken chain"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q '^FAIL chain' $(CHECKS_WORK)/scan_shift_bad.log; then \
	  tail -20 $(CHECKS_WORK)/scan_shift_bad.log; echo "scan_shift did not run on the bad netlist"; exit 1; \
	else grep '^FAIL' $(CHECKS_WORK)/scan_shift_bad.log; echo "scan_shift failed the netlist with a broken chain, as it must"; fi

four-state:
	$(call four_state,$(CHECKS_WORK)/four_state)

# soft_valid without its reset
four-state-bad:
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/four_state_bad.py $(CHECKS_WORK)/four_state_bad/derotator.sv
	status=0; $(call four_state,$(CHECKS_WORK)/four_state_bad) \
	  --replace rtl/derotator.sv=$(CHECKS_WORK)/four_state_bad/derotator.sv \
	  > $(CHECKS_WORK)/four_state_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "four_state passed the RTL without the reset of soft_valid"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q '^FAIL.*soft_valid x' $(CHECKS_WORK)/four_state_bad.log; then \
	  tail -20 $(CHECKS_WORK)/four_state_bad.log; echo "four_state did not run on the bad RTL"; exit 1; \
	else grep '^FAIL' $(CHECKS_WORK)/four_state_bad.log; echo "four_state failed the RTL without the reset of soft_valid, as it must"; fi

memory-gates:
	$(call memory_gates,$(CHECKS_WORK)/memory_gates)

# a capture memory whose clock gate opens for writes only, so its reads meet a closed gate
memory-gates-bad:
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/memory_gates_bad.py $(CHECKS_WORK)/memory_gates_bad/sram_capture.sv
	status=0; $(call memory_gates,$(CHECKS_WORK)/memory_gates_bad) \
	  --replace rtl/sram_capture.sv=$(CHECKS_WORK)/memory_gates_bad/sram_capture.sv --run +test=capture \
	  > $(CHECKS_WORK)/memory_gates_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "memory_gates passed a capture memory read with its clock gate closed"; exit 1; \
	elif [ $$status -ne 1 ] || ! grep -q '^FAIL test=capture.*clock gate closed' $(CHECKS_WORK)/memory_gates_bad.log; then \
	  tail -20 $(CHECKS_WORK)/memory_gates_bad.log; echo "memory_gates did not run on the bad RTL"; exit 1; \
	else grep '^FAIL' $(CHECKS_WORK)/memory_gates_bad.log; echo "memory_gates failed the capture memory read with its clock gate closed, as it must"; fi

# nets over the constraints' fanout limit after global routing; the synthesized netlist, before any repair, must fail
WIDE_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/asap7/ashburton_mimo/base
wide_nets = WIDE_DB=$(1) openroad -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/wide_nets.tcl

.PHONY: wide-nets wide-nets-bad
wide-nets:
	$(call wide_nets,$(WIDE_RESULTS)/5_1_grt.odb)

wide-nets-bad:
	mkdir -p $(CHECKS_WORK)
	status=0; $(call wide_nets,$(WIDE_RESULTS)/1_synth.odb) > $(CHECKS_WORK)/wide_nets_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "wide_nets passed the synthesized netlist"; exit 1; \
	elif ! grep -q '^wide net ' $(CHECKS_WORK)/wide_nets_bad.log; then \
	  tail -5 $(CHECKS_WORK)/wide_nets_bad.log; echo "wide_nets did not run on the synthesized netlist"; exit 1; \
	else tail -1 $(CHECKS_WORK)/wide_nets_bad.log; echo "wide_nets failed the synthesized netlist, as it must"; fi
