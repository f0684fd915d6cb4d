# Parent of the Liberty check: functional clock and derates, ideal at the parent's flops

# clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Scan is off in functional mode. The constant is set on the launch flop's output, so that
# it reaches the block's pin in the same way whether the block is a cell or flat.
set_case_analysis 0 [get_pins launch_scan_en/QN]

# reset
# The block's own constraints take the hold check off rst_n, since it may change at any
# time, and its views have no hold arc there. The parent keeps that exception.
set_false_path -hold -through [get_pins u_block/rst_n]
