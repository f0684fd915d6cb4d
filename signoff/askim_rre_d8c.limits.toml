# Askim-RRE D8C sign-off limits: D8L in A0's outline. The same eight banks, function, gated
# RAM clocks, clock, port budgets and targets as D8L at 1.1 GHz, in the 2:1 outline of A0
# (347.76 x 173.88 um), so that a chip can take either engine in the same slot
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

# outline: A0's 2:1 die (347.76 x 173.88 um), a fifth smaller than D8's and D8L's, for the
# eight banks' scan-inserted standard cells and 18 macros (about 58% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 60470

# power of the final netlist on the bench's workload run at 1.1 GHz, at the typical corner;
# measured on the run named workload, over the whole run, as for D8 and D8L
[[goal]]
figure = "power_mw"
max = 90

# the workload whose activity gives that power: D8's and D8L's, the bench's run named
# workload in the functional mode, so that D8C's figure compares with theirs
[power]
workload = "test=workload"
mode = "func"
