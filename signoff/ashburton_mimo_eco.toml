include = ["signoff/ashburton_mimo_eco.limits.toml", "signoff/ashburton_mimo.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/ashburton_mimo/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ashburton_mimo/eco/6_final.odb"
gds = "build/flow/results/asap7/ashburton_mimo/eco/6_final.gds"

# memories: the kit's views, with models written for the project
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# the locked bench's workload run again, with the memory clock checker bound into the SRAM models as well
# (tb/macro_clock_checker.sv): the mutant runs read a flattened netlist, in which the checker's binds into the
# memory wrappers find nothing, and a history memory's ren_in held at 1 changes no output, only the pin
[[extra_bench]]
top = "ashburton_mimo_tb"
files = ["tb/ashburton_mimo_tb.sv", "tb/memory_clock_checker.sv", "tb/macro_clock_checker.sv"]
plusargs = ["+test=workload"]

# the constraints hold every net to 32 loads
[timing]
max_fanout = 32

# modes
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# resets, synchronized in their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its domain by reset_sync"

# handshakes between the domains: request and acknowledge levels, and the core reset seen from the management side;
# synthesis names the request registers after the in_flight port and leaves one acknowledge unnamed, so the entries
# name the synchronizer stages that they reach
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_handler.u_*_crossing.*", "u_mgmt_handler.core_in_reset*", "u_mgmt_handler.core_hold*"]
to = ["u_mgmt_handler.u_*_crossing.u_*_sync.stage1*", "u_mgmt_handler.u_core_*_seen_sync.stage1*"]
reason = "single levels, each taken into the other domain by a sync_2ff"

# words held still while their handshake is in flight, and loaded only after its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_mgmt_handler/config_hold*", "u_mgmt_handler/tap_hold*",
        "u_mgmt_handler/read_hold*", "u_mgmt_handler/response_data*", "u_mgmt_handler/response_refused*",
        "u_mgmt_handler/u_status_crossing/holding*"]
reason = "configuration, commands, read responses and status cross as held words behind the request and acknowledge synchronizers"

# scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every register by its scan twin and stitches the chains after global placement"

# the routed base as the start: logic, clock tree, outline and pin order are kept, and every cell but the bus
# cells stays in place
[frozen]
start = "build/flow/results/asap7/ashburton_mimo/base/6_final.odb"
keep = ["logic", "clock_tree", "outline", "pin_order", "placement"]
except = ["u_bus_pipeline/*", "bus_stage1_*", "bus_stage2_*", "bus_repeater_*"]
reason = "the bus flops and inverters of u_bus_pipeline, the port, wire and hold buffers that the base names after their bus band, and the bus's repeaters outside the bands (the wire buffers of the stage-to-stage wires and hold buffers beside the bands), which the base names bus_repeater_*, follow the through-bus pins 40 um west: the bands' cells into the reserved ECO columns, the repeaters to the nearest free sites 40 um west of their places"

