# Onida-RWB top level: the specification's limits.
# IR share: 2.0% here plus 0.4% in a slice is 3% at 1.25 times the workload power.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["pix_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["tap_*"]
modes = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput: pixels accepted per 1000 cycles over whole bands (4 pixels a cycle).
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 3990
