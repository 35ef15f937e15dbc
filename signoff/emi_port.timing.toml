# modes of the partition
[[mode]]
name = "func"
sdc = ["constraints/emi_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emi_port.shift.sdc"]

# every port: the top's spine buffers drive it and load it
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# the partition's share of each path across its edge, from the mean clock arrival on its side
[[timing.port]]
name = "rin_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tod*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "grant"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rout_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "tel_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "tm_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
