# 1 GHz speed grade of the cluster: the B stepping's RTL as a full-layer
# base with ck_core at 1.0 ns (make grade-1g)
include = "signoff/tte_cluster_1g.limits.toml"
design = "build/grade_1g/designs/tte_cluster.json"

[files]
synth = "build/grade_1g/tte_cluster/1_synth.v"
def = "build/grade_1g/tte_cluster/6_final.def"
gds = "build/grade_1g/tte_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g/tte_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g/tte_cluster.shift.sdc"]

# Port budgets from the grade's boundary split: of each 1.0 ns path the top
# owns 0.45 ns, the cluster 0.25 ns, 0.25 ns is kept for uncertainty, skew
# and OCV between the two clock trees and 0.05 ns is spare, so the outside
# takes 0.75 ns.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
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
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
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
