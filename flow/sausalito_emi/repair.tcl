# Hold inside a partition times a few ps worse in flat timing than alone, and the top's paths
# into the partitions see that side, so the top keeps the same margin.
set hold_margin 6

# delay cells for hold repair, in RVT, which the platform's list bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set cts_setup_margin 0
set route_setup_margin 0
set route_layer_adjustment 0.25
