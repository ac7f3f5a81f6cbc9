kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.875
macro_mw.fakeram7_64x256 = 3.75

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ck_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "ck_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ck_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "sustained_cycles_per_sample_at_4_lanes"
value = "bench_cycles_per_sample * bench_lanes / 4.0"
max = 80.0

[[goal]]
figure = "die_area_um2"
max = 64650
