# modes of the top
[[mode]]
name = "func"
sdc = ["constraints/sausalito_emi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sausalito_emi.shift.sdc"]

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
