# modes of the top
[[mode]]
name = "func"
sdc = ["constraints/sausalito_emi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sausalito_emi.shift.sdc"]

# every port: a neighbouring block's buffer drives it and loads it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the project's own budgets for the top's control outputs
[[timing.port]]
name = "prs_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mac_link_up"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tm_credit*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "tm_link_up*"
modes = ["func"]
output_ns = [0.0, 0.5]
