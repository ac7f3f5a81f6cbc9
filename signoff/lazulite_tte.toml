include = "signoff/lazulite_tte.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lazulite_tte/1_synth.v"
def = "build/lazulite_tte/6_final.def"
gds = "build/lazulite_tte/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lazulite_tte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lazulite_tte.shift.sdc"]

# Scan ports in functional mode keep the budget of the streams, and in shift
# mode every port keeps at least its functional budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "tte_cluster"
lef = "build/tte_cluster/tte_cluster.lef"
gds = "build/tte_cluster/6_final.gds"
lib = { slow = "build/tte_cluster/tte_cluster_ss.lib", typical = "build/tte_cluster/tte_cluster_tt.lib", fast = "build/tte_cluster/tte_cluster_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
