# the specification's limits for the ashburton_mimo tile
kind = "block"
kit = "asap7"

# ceiling at twice the 52,000-instance estimate, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power for the static drop
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 3.0
fakeram7_256x32 = 2.0
fakeregfile_32x46 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.100]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# samples, west edge
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# soft decisions, east edge
[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.440]

# through-bus, north in and south out
[[timing.port]]
name = ["fec_bus_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["fec_bus_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# management chain, west in and east out
[[timing.port]]
name = ["mgmt_in_*"]
modes = ["func"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["mgmt_out_*"]
modes = ["func"]
output_ns = [0.0, 1.3]

# scan ports in func, every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the sustained workload, from its FIGURE symbols_per_cycle line
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# outline fixed at RTL freeze from 46% utilization, north-south twice east-west; area recovery of release 2.0
# takes it from 139.86 x 279.72 um (39,121.7 um2) to at most 35,000 um2, about 14% less standard-cell area
[[goal]]
figure = "die_area_um2"
max = 35000.0

# power of the sustained workload at the typical corner, for the power recovery of release 1.1: the ten macro
# clock pins draw about 30 mW at 1.125 GHz, six of them on memories that are idle in the workload
[[goal]]
figure = "power_mw"
max = 80.0
