include = "signoff/dpoa_stream.limits.toml"
design = "designs/dpoa_stream.json"

[files]
synth = "build/dpoa_stream/1_synth.v"
def = "build/dpoa_stream/3_3_place.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpoa_stream.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpoa_stream.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets: 40% of the period outside every port, until flat timing of both levels sets them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
