# Functional mode of D8L, 1.1 GHz; times in ps, loads in fF

# clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in this mode, and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
# Sign-off, one corner at a time, takes that corner's register nearest the mean. The flow,
# with three corners loaded, takes the one that sign-off takes at the corner named by
# ::port_reference_corner (flow/port_reference.tcl); elsewhere the two picks are the same.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_corner] && [llength [info commands port_reference_at]]} {
  set outside [port_reference_at clk $::port_reference_corner]
} else {
  set outside [at_mean_arrival clk]
}

# member port, fabric adjacent
set member_inputs [get_ports {mbr_tvalid mbr_tdata[*] mbr_tuser[*] mbr_tlast}]
set_input_delay {*}$outside -max 380 $member_inputs
set_input_delay {*}$outside -min 0 $member_inputs
set_output_delay {*}$outside -max 380 [get_ports mbr_tready]
set_output_delay {*}$outside -min 0 [get_ports mbr_tready]

# host-write port, across the die
set host_inputs [get_ports {hw_tvalid hw_tdata[*] hw_tuser[*] hw_tlast}]
set_input_delay {*}$outside -max 470 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 [get_ports hw_tready]
set_output_delay {*}$outside -min 0 [get_ports hw_tready]

# egress port
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tuser[*] eg_tlast}]
set_input_delay {*}$outside -max 400 [get_ports eg_tready]
set_input_delay {*}$outside -min 0 [get_ports eg_tready]
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# scan ports, 40% of the period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 363.6 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 363.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously into the two-flop reset synchroniser and has no input
# delay. Its path to the synchroniser is bounded to one period from the pin instead, and
# has no hold or removal check, since rst_n may change at any time.
set_max_delay -ignore_clock_latency 909 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
