include = ["signoff/sausalito_emi.limits.toml", "signoff/sausalito_emi.timing.toml", "signoff/sausalito_emi.power.toml"]
design = "design.json"

[files]
synth = "build/flow/sausalito_emi/synth.v"
def = "build/flow/sausalito_emi/final.def"
gds = "build/flow/sausalito_emi/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the hardened port partition, by its routed views
[[macro]]
name = "emi_port"
lef = "build/flow/emi_port/views/emi_port.lef"
gds = "build/flow/emi_port/final.gds"
lib = { SS = "build/flow/emi_port/views/emi_port_SS.lib", TT = "build/flow/emi_port/views/emi_port_TT.lib", FF = "build/flow/emi_port/views/emi_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "raw core reset into the top's own synchronizer, asserted at once and released after two clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
reason = "raw cfg reset into its own synchronizer, asserted at once and released after two clk_cfg edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tm_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_tm_n"]
reason = "the raw resets go to the partitions' pins, and each partition takes them through reset synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["tod_gray"]
to = ["u_time_of_day.u_sync.stage1"]
reason = "time of day in Gray code from the PTP clock; the bits arrive within 600 ps of each other and a step takes 3.2 ns, so every sample is a whole count"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_port.request", "u_register_access.acknowledge", "u_cfg_reset.stage2", "u_port*.tm_link_up"]
reason = "register-port request and acknowledge, one level each way, the synchronized cfg reset into clk_core, and each partition's link status into the status register; every bit enters emi_sync on its own"

[[crossing]]
scheme = "qualified"
from = ["u_config_port.write", "u_config_port.address", "u_config_port.write_data"]
to = ["u_register_access.write_taken", "u_register_access.address_taken", "u_register_access.write_data_taken"]
reason = "the clk_cfg side holds the access while its request is high, and the core side takes it only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.read_data"]
to = ["u_config_port.cfg_rdata"]
reason = "the core side holds the read data until the request falls, and the clk_cfg side loads it only after the acknowledge has passed its synchronizer"
