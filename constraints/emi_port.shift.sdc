source /opt/signoff/sdc.tcl

# shift clock on both clock ports
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tm -period 10000 [get_ports clk_tm]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads on the spine
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# clock drivers, left out of the timing views
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_tm}]

# scan enable held high while chains shift
set_case_analysis 1 [get_ports scan_en]

# Scan chains, from the tester through the top. The 10 ns shift cycle is split three ways: the
# die's 2,000 ps outside, 2,000 ps for the top's wire between the die pin and the partition pin,
# and 6,000 ps inside the partition. The partition's budget is the first two.
set scan_core_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4000 $scan_core_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $scan_core_in
set_input_delay {*}[at_mean_arrival clk_tm] -max 4000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 4000 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}[at_mean_arrival clk_tm] -max 4000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {scan_out[0] scan_out[1]}]

# functional ports are held by the tester during shift
set core_in [get_ports {rin_* tod[*] grant csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 2000 $core_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_in
set core_out [get_ports {rout_* tel_* csr_rdata[*] csr_rvalid}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2000 $core_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_out
set_input_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports {tm_desc_valid tm_desc_data[*]}]
set_input_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {tm_desc_valid tm_desc_data[*]}]
set_output_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports {tm_credit tm_link_up}]
set_output_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {tm_credit tm_link_up}]

# resets are asynchronous and end in their own synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tm_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tm_n}]

# Chains stay inside one clock, which the floorplan and scan check judges chain by chain, and
# with scan_en high no scan flop captures its D input, so the paths between the trees are the
# functional crossings, bounded as in func.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_tm] -to [get_clocks clk_core]
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tm]
set_false_path -hold -from [get_clocks clk_tm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tm]
