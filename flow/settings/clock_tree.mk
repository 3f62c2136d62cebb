# clock tree
# the macros' clock pins leave the tree before it is built and join its register leaves after;
# the bus flops get their own leaf buffers midway between the base and ECO bands
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export ASHBURTON_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# the tree step's own repair runs before the port budgets follow the tree, so repair waits for POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# repair margins, over both corners
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# SLVT cells with slack to spare go to LVT after repair, down to this share of the cells
export VT_SHARE_TARGET = 33
