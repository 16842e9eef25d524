include = "signoff/dpoa_top.limits.toml"
design = "designs/dpoa_top.json"

[files]
synth = "build/dpoa_top/1_synth.v"
def = "build/dpoa_top/3_3_place.def"

# The stream partition, by the views of its placed layout
[[macro]]
name = "dpoa_stream"
lef = "build/dpoa_stream/dpoa_stream.lef"
lib = { slow = "build/dpoa_stream/dpoa_stream_slow.lib", typical = "build/dpoa_stream/dpoa_stream_typical.lib", fast = "build/dpoa_stream/dpoa_stream_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpoa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpoa_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset request is asynchronous to clk and passes the two-stage reset synchronizer"
