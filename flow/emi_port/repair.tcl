# Hold inside the partition timed 4 to 6 ps worse in flat timing at the top than alone, so the
# partition keeps that much in hand.
set hold_margin 6

# Hold repair may use the kit's delay cells in RVT, which the platform's default list bars. The
# inputs from the top carry a hold budget of 0 ps, so every one of them needs a delay.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# setup, ahead of the wires to come
set cts_setup_margin 0
set route_setup_margin 0

# routing
set route_layer_adjustment 0.25
