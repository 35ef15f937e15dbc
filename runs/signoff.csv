name,figure,value
emi_port,bench_regions_per_kcycle,1000
emi_port,cell_area_um2,4674.83
emi_port,core_area_um2,8467.63
emi_port,die_area_um2,8895.11
emi_port,excepted_endpoints,656
emi_port,exceptions,14
emi_port,hold_slack_ns,0.006569
emi_port,max_delays_ns,1.6
emi_port,period_ns,1
emi_port,power_mw,22.3732
emi_port,setup_slack_ns,0.022918
emi_port,synth_cells,20064
emi_port,timed_endpoints,33386
emi_port,wire_length_um,185730
sausalito_emi,bench_regions_per_kcycle,1000
sausalito_emi,cell_area_um2,4505.31
sausalito_emi,core_area_um2,116346
sausalito_emi,die_area_um2,118018
sausalito_emi,excepted_endpoints,576
sausalito_emi,exceptions,22
sausalito_emi,hold_slack_ns,0.009873
sausalito_emi,max_delays_ns,1.6
sausalito_emi,period_ns,1
sausalito_emi,power_mw,252.278
sausalito_emi,setup_slack_ns,0.012371
sausalito_emi,synth_cells,10801
sausalito_emi,timed_endpoints,25080
sausalito_emi,wire_length_um,1.10276e+06
