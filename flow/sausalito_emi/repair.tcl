# Hold inside a partition times a few ps worse in flat timing than alone, and the top's paths
# into the partitions see that side, so the top keeps that margin and 4 ps more. The routed
# tuning moves the register files' clocks by a few ps at FF after the tree's hold repair, and
# with a margin of 6 ps the routed top held only 2.5 ps at FF.
set hold_margin 10

# delay cells for hold repair, in RVT, which the platform's list bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set cts_setup_margin 0
set route_setup_margin 0
# The routed repair times the top's outputs without the clock reconvergence credit that flat
# timing does not give them, and with this much more (flow/sausalito_emi/ports.tcl). Flat timing
# read such outputs up to 1.8 ps worse than the top's own timing without the credit.
set output_repair_margin 5
set route_layer_adjustment 0.25

# Estimates at the tree and at global route foretell extraction. On the platform's layer values
# alone, global route put the east end of the register tree 130 ps late, where extraction of the
# routed top found the whole tree within 80 ps, and hold repair padded for the difference.
extraction_rules
