# Askim-RRE sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# member port, fabric adjacent
[[timing.port]]
name = ["mbr_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# host-write port, across the die
[[timing.port]]
name = ["hw_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# egress port
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# all other ports, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# static IR drop at the sign-off workload
[power]
macro_mw = { fakeram_256x128 = 1.5, fakeregfile_128x64 = 0.5 }

# both inbound ports offered one beat a cycle: the lower port's accepted beats per 1,000 cycles
[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 950
