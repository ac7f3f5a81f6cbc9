# B stepping of the cluster: the base's routed layout with the ECO script
# applied, against the RTL with the B-stepping patch applied (make b-stepping)
include = "signoff/tte_cluster.limits.toml"
design = "build/b_stepping/designs/tte_cluster.json"

[files]
synth = "build/b_stepping/tte_cluster/1_synth.v"
def = "build/b_stepping/tte_cluster/6_final.def"
gds = "build/b_stepping/tte_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tte_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tte_cluster.shift.sdc"]

# Port budgets from the boundary split: of each 1.25 ns path the top owns
# 0.6 ns, the cluster 0.3 ns, and 0.3 ns is kept for skew and OCV between the
# two clock trees, so the outside takes 0.95 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# In shift mode the functional ports keep their budgets, and the chain ends
# get 2 ns of the 10 ns shift period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after placement and stitched again by clock leaf once the tree is built"

# The top's sample buffer, which the testbench around the cluster needs
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Arbitration bounds at the cluster's own ports
[[extra_bench]]
top = "tte_cluster_tb"
files = ["tests/cluster/tte_cluster_tb.sv"]
plusargs = ["+test=share", "+test=alone", "+test=order", "+test=limit"]

# The ECO keeps the pins, the outline, the clock tree, every cell in its
# place and the fill. It draws new wires on M2 to M4 only, and takes out the
# old wiring of the nets that it changes, some of which reached M6, so the
# layers above V5 are the ones left unchanged.
[frozen]
start = "build/tte_cluster/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the B stepping is a metal-only ECO on the base's routed cluster: it wires spare cells that the base holds, adds, removes, moves or resizes no cell, and routes its nets on M2 to M4 with every other wire held"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
