name,figure,value
emi_port,bench_regions_per_kcycle,1000
emi_port,cell_area_um2,4649.53
emi_port,core_area_um2,8467.63
emi_port,die_area_um2,8895.11
emi_port,excepted_endpoints,656
emi_port,exceptions,14
emi_port,hold_slack_ns,0.005851
emi_port,max_delays_ns,1.6
emi_port,period_ns,1
emi_port,power_mw,22.1287
emi_port,setup_slack_ns,0.082928
emi_port,synth_cells,20064
emi_port,timed_endpoints,33386
emi_port,wire_length_um,183733
