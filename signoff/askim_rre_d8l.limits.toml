# Askim-RRE D8L sign-off limits: D8 at lower power. The same eight banks, function, pins,
# outline and targets as D8 at 1.1 GHz, with a goal on the power of the sign-off workload:
# at most 90 mW at TT, a fifth below D8's 113.2 mW in its release 1.1.1 run
kind = "block"
kit = "asap7"

# planned about 50,000 cells at eight banks; the ceiling is twice that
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

# Static IR drop: limits.ir_drop_pct above. No macro_mw: sign-off adds that figure to the
# power that each macro's Liberty view already states (in D8, whose RAM clocks run every cycle,
# 2.97 mW per fakeram_256x128 and 5.92 mW per fakeregfile_128x64 at the workload), which would
# count the specification's 1.5 and 0.5 mW on top of it.

# both inbound ports offered one beat a cycle: the lower port's accepted beats per 1,000 cycles
[[goal]]
figure = "bench_sustained_beats_per_kcycle"
min = 950

# outline: 2:1 die for 46% starting utilization of the scan-inserted standard cells and the
# 18 macros, as D8's first floorplan measured it (388.80 x 194.40 um)
[[goal]]
figure = "die_area_um2"
max = 75590

# power of the final netlist on the bench's workload run at 1.1 GHz, at the typical corner;
# measured on the run named workload, over the whole run, as for D8
[[goal]]
figure = "power_mw"
max = 90

# the workload whose activity gives that power: D8's, the bench's run named workload in the
# functional mode, so that D8L's figure compares with D8's
[power]
workload = "test=workload"
mode = "func"
