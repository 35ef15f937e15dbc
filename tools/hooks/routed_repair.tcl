# Timing repair on the extracted wires of a routed level, with the router's own command. Each
# round extracts, repairs, routes the changed nets and extracts again, and a round that loses
# is taken back.
unset_dont_use $hold_cells
repair_routed_timing -rounds 6 -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -droute_end_iter 64]
set_dont_use $hold_cells
