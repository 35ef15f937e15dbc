include = ["signoff/emi_port.limits.toml", "signoff/emi_port.timing.toml"]
design = "designs/emi_port.json"

[files]
synth = "build/flow/emi_port/synth.v"
def = "build/flow/emi_port/final.def"
gds = "build/flow/emi_port/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement; the RTL ties scan_out low"
