kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.875

[[timing.clock]]
name = "ck_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ck_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 10130
