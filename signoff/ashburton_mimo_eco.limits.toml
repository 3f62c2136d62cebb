# the ECO revision's limits, ahead of the base's: the revised top-level budgets of the samples and soft
# decisions, and the disturbance of the routed base

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.485]

# cells added, resized and moved, at most 4% of the routed base's instances, 67,203 in run release_2_1;
# set again from the base of each new layout
[[goal]]
figure = "eco_disturbance"
value = "cells_added + cells_resized + cells_moved"
max = 2688
