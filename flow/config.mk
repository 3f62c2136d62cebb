export DESIGN_NAME     = ashburton_mimo
export DESIGN_NICKNAME = ashburton_mimo
export PLATFORM        = asap7

export FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7

# sources
# ASHBURTON_RTL lets a scratch netlist stand in while the RTL is written
ASHBURTON_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(ASHBURTON_RTL)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/flow.sdc

# macros
MACRO_MASTERS = fakeregfile_32x46 fakeram7_64x256 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# parasitics, with clock wires estimated on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/global_route_layers.tcl

include $(FLOW_SCRIPTS)/settings/synthesis.mk
include $(FLOW_SCRIPTS)/settings/floorplan.mk
include $(FLOW_SCRIPTS)/settings/placement.mk
include $(FLOW_SCRIPTS)/settings/clock_tree.mk
include $(FLOW_SCRIPTS)/settings/routing.mk
