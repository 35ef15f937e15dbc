include = ["signoff/sausalito_emi.limits.toml", "signoff/sausalito_emi.timing.toml"]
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
