include = ["signoff/emi_port.limits.toml", "signoff/emi_port.timing.toml"]
design = "designs/emi_port.json"

[files]
synth = "build/flow/emi_port/synth.v"
def = "build/flow/emi_port/final.def"
gds = "build/flow/emi_port/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the partition alone, with a traffic manager at its own pins
[[extra_bench]]
top = "emi_port_link_tb"
files = ["tb/emi_reference.sv", "tb/emi_port_link_tb.sv"]
plusargs = [
  "+test=restart +seed=1",
  "+test=restart +seed=2",
  "+test=core_reset +seed=3",
  "+test=tm_reset +seed=4",
  "+test=both_resets +seed=5"
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement; the RTL ties scan_out low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "raw core reset into its own synchronizer, asserted at once and released after two clk_core edges"

[[crossing]]
scheme = "reset"
from = ["rst_tm_n"]
to = ["u_tm_reset_sync.stage1", "u_tm_reset_sync.stage2"]
reason = "raw tm reset into its own synchronizer, asserted at once and released after two clk_tm edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_write.write_gray", "u_fifo.u_read.read_gray", "u_fifo.u_write.dropped_gray",
        "u_fifo.u_write.u_link.phase_reg", "u_fifo.u_read.u_link.phase_reg"]
reason = "FIFO pointers, drop count and link phases are Gray coded, and each bit enters emi_sync within 600 ps of the others"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2", "u_tm_reset_sync.stage2"]
reason = "each side samples the other side's synchronized reset through emi_sync, so it is asserted and released on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.u_write.g_entry[*].word"]
to = ["u_fifo.u_read.desc_data"]
reason = "an entry is read only after the write pointer that covers it has passed its synchronizer, and is not written again until its read has returned"
