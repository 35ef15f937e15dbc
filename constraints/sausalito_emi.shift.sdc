source /opt/signoff/sdc.tcl

# shift clock on every clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_tm -period 10000 [get_ports clk_tm]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# clk_ptp, time-sync unit, no port
create_clock -name clk_ptp -period 3200

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register file has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# scan enable held high while chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the die edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# clock drivers, left out of the timing views
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_tm clk_cfg}]

# scan chains, each in its own clock
set tm_chain_in {}
set tm_chain_out {}
set core_chain_in {}
set core_chain_out {}
for {set port 0} {$port < 8} {incr port} {
  foreach chain {0 1} {
    lappend tm_chain_in scan_in[[expr {6 * $port + $chain}]]
    lappend tm_chain_out scan_out[[expr {6 * $port + $chain}]]
  }
  for {set chain 2} {$chain < 6} {incr chain} {
    lappend core_chain_in scan_in[[expr {6 * $port + $chain}]]
    lappend core_chain_out scan_out[[expr {6 * $port + $chain}]]
  }
}
foreach chain {48 49 50} {
  lappend core_chain_in scan_in[$chain]
  lappend core_chain_out scan_out[$chain]
}
lappend tm_chain_in scan_in[52]
lappend tm_chain_out scan_out[52]
set_input_delay {*}[at_mean_arrival clk_core] -max 2000 [get_ports $core_chain_in]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports $core_chain_in]
set_output_delay {*}[at_mean_arrival clk_core] -max 2000 [get_ports $core_chain_out]
set_output_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports $core_chain_out]
set_input_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports $tm_chain_in]
set_input_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports $tm_chain_in]
set_output_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports $tm_chain_out]
set_output_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports $tm_chain_out]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 2000 [get_ports {scan_in[51]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 2000 [get_ports {scan_out[51]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0 [get_ports {scan_out[51]}]

# functional ports are held by the tester during shift
set core_in [get_ports {prs_valid prs_data[*] prs_tag[*] prs_port[*] mac_credit[*]}]
set core_out [get_ports {prs_ready dps_* mac_link_up}]
set_input_delay {*}[at_mean_arrival clk_core] -max 2000 $core_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_in
set_output_delay {*}[at_mean_arrival clk_core] -max 2000 $core_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_out
set_input_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports {tm_desc_valid[*] tm_desc_data[*]}]
set_input_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {tm_desc_valid[*] tm_desc_data[*]}]
set_output_delay {*}[at_mean_arrival clk_tm] -max 2000 [get_ports {tm_credit[*] tm_link_up[*]}]
set_output_delay {*}[at_mean_arrival clk_tm] -min 0 [get_ports {tm_credit[*] tm_link_up[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 4000 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# time of day, sampled as in functional mode
set_input_delay -clock clk_ptp -max 600 [get_ports {tod_gray[*]}]
set_input_delay -clock clk_ptp -min 0 [get_ports {tod_gray[*]}]

# The Gray count is sampled in clk_core. Keeping each bit's path to its first stage within 1.0 ns, on top of the
# 600 ps spread, makes every sample the old or the new count, because the count steps every 3.2 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {tod_gray[*]}] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports {tod_gray[*]}] -to [get_clocks clk_core]

# resets are asynchronous and end in their own synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tm_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tm_n rst_cfg_n}]

# Chains stay inside one clock, which the floorplan and scan check judges chain by chain, and
# with scan_en high no scan flop captures its D input, so the paths between the trees are the
# functional crossings, bounded as in func.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_tm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tm] -to [get_clocks clk_core]
