include = ["signoff/sausalito_emi.limits.toml", "signoff/sausalito_emi.timing.toml"]
design = "design.json"

[files]
synth = "build/flow/sausalito_emi/synth.v"
def = "build/flow/sausalito_emi/final.def"
gds = "build/flow/sausalito_emi/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the hardened port partition, by its abstract
[[macro]]
name = "emi_port"
lef = "build/flow/emi_port/emi_port.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement; the RTL ties scan_out low"
