# 1 GHz speed grade of the top: a full-layer layout of the top with the
# grade's clusters, ck_core at 1.0 ns (make grade-1g)
include = "signoff/lazulite_tte_1g.limits.toml"
design = "build/grade_1g/design.json"
patience = 3

[files]
synth = "build/grade_1g/lazulite_tte/1_synth.v"
def = "build/grade_1g/lazulite_tte/6_final.def"
gds = "build/grade_1g/lazulite_tte/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1g/lazulite_tte.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1g/lazulite_tte.shift.sdc"]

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
lef = "build/grade_1g/tte_cluster/tte_cluster.lef"
gds = "build/grade_1g/tte_cluster/6_final.gds"
lib = { slow = "build/grade_1g/tte_cluster/tte_cluster_ss.lib", typical = "build/grade_1g/tte_cluster/tte_cluster_tt.lib", fast = "build/grade_1g/tte_cluster/tte_cluster_ff.lib" }
report = "build/grade_1g/signoff/tte_cluster/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_cluster*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after placement and stitched again by clock leaf once the tree is built; the stitch drives the clusters' scan inputs, which the RTL ties low and which each cluster's own check proves unread while scan_en is 0"

# Every result is a packet of one beat, so tlast marks every beat
[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every result beat is a whole packet, so tlast is 1 whenever tvalid is"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin goes only to its own synchronizer, which asserts at once and releases on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack", "u_reset_seq.top_reset"]
reason = "the acknowledge of the register handshake and the core domain's reset state each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.core_request"]
gated_by = ["u_reset_seq.top_reset"]
reason = "the request of the register handshake passes a two-flop synchronizer, which the core domain's own reset clears so that a request from before the reset is never served after it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.request_we", "u_reg_front.request_addr", "u_reg_front.request_wdata"]
reason = "held by the register front end from before its request rises until the acknowledge returns; the core domain captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata", "u_reg_core.core_err"]
reason = "held by the core domain from before its acknowledge rises until the request falls; the front end captures them only on the synchronized acknowledge"
