include = "signoff/dpoa_stream_fast.limits.toml"
design = "designs/dpoa_stream.json"

[files]
synth = "build/dpoa_stream/1_synth.v"
def = "build/dpoa_stream/6_final.def"
gds = "build/dpoa_stream/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpoa_stream_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpoa_stream.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets at the fast grade, as its functional constraints set them from flat timing of both
# levels at 750 ps
[[timing.port]]
name = ["in_valid", "in_sop", "in_eop", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = ["alarm"]
modes = ["func"]
output_ns = [-0.005, 0.19]

[[timing.port]]
name = ["out_req"]
modes = ["func"]
input_ns = [0.0, 0.27]

[[timing.port]]
name = ["out_valid", "out_sec", "out_ctrl", "out_last", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.37]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.57]

# no setup check from the scan inputs in this mode, where scan_en is low
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.015, 0.57]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.02, 0.52]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.015, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The top feeds the partition's M6 supply pins from its M7 straps where they cross them, so the
# drop here is taken from those crossings, in the partition's frame. The two lists are generated:
# make top-supply-points writes them from the top's grid with scripts/partition_supply_points.tcl,
# and they are pasted here whenever the partition's outline or either grid changes.
[power]
# The workload runs at the fast grade's period, as sign-off times its power
workload = "test=workload +period_ns=0.75"
sources.VDD = [
    ["M6", 6.596, 3.057], ["M6", 19.096, 3.057], ["M6", 31.596, 3.057], ["M6", 44.096, 3.057], ["M6", 56.596, 3.057], ["M6", 69.096, 3.057], ["M6", 81.596, 3.057], ["M6", 94.096, 3.057], ["M6", 106.596, 3.057],
    ["M6", 6.596, 8.457], ["M6", 19.096, 8.457], ["M6", 31.596, 8.457], ["M6", 44.096, 8.457], ["M6", 56.596, 8.457], ["M6", 69.096, 8.457], ["M6", 81.596, 8.457], ["M6", 94.096, 8.457], ["M6", 106.596, 8.457],
    ["M6", 6.596, 13.857], ["M6", 19.096, 13.857], ["M6", 31.596, 13.857], ["M6", 44.096, 13.857], ["M6", 56.596, 13.857], ["M6", 69.096, 13.857], ["M6", 81.596, 13.857], ["M6", 94.096, 13.857], ["M6", 106.596, 13.857],
    ["M6", 6.596, 19.257], ["M6", 19.096, 19.257], ["M6", 31.596, 19.257], ["M6", 44.096, 19.257], ["M6", 56.596, 19.257], ["M6", 69.096, 19.257], ["M6", 81.596, 19.257], ["M6", 94.096, 19.257], ["M6", 106.596, 19.257],
    ["M6", 6.596, 24.657], ["M6", 19.096, 24.657], ["M6", 31.596, 24.657], ["M6", 44.096, 24.657], ["M6", 56.596, 24.657], ["M6", 69.096, 24.657], ["M6", 81.596, 24.657], ["M6", 94.096, 24.657], ["M6", 106.596, 24.657],
    ["M6", 6.596, 30.057], ["M6", 19.096, 30.057], ["M6", 31.596, 30.057], ["M6", 44.096, 30.057], ["M6", 56.596, 30.057], ["M6", 69.096, 30.057], ["M6", 81.596, 30.057], ["M6", 94.096, 30.057], ["M6", 106.596, 30.057],
    ["M6", 6.596, 35.457], ["M6", 19.096, 35.457], ["M6", 31.596, 35.457], ["M6", 44.096, 35.457], ["M6", 56.596, 35.457], ["M6", 69.096, 35.457], ["M6", 81.596, 35.457], ["M6", 94.096, 35.457], ["M6", 106.596, 35.457],
    ["M6", 6.596, 40.857], ["M6", 19.096, 40.857], ["M6", 31.596, 40.857], ["M6", 44.096, 40.857], ["M6", 56.596, 40.857], ["M6", 69.096, 40.857], ["M6", 81.596, 40.857], ["M6", 94.096, 40.857], ["M6", 106.596, 40.857],
    ["M6", 6.596, 46.257], ["M6", 19.096, 46.257], ["M6", 31.596, 46.257], ["M6", 44.096, 46.257], ["M6", 56.596, 46.257], ["M6", 69.096, 46.257], ["M6", 81.596, 46.257], ["M6", 94.096, 46.257], ["M6", 106.596, 46.257],
    ["M6", 6.596, 51.657], ["M6", 19.096, 51.657], ["M6", 31.596, 51.657], ["M6", 44.096, 51.657], ["M6", 56.596, 51.657], ["M6", 69.096, 51.657], ["M6", 81.596, 51.657], ["M6", 94.096, 51.657], ["M6", 106.596, 51.657],
    ["M6", 6.596, 57.057], ["M6", 19.096, 57.057], ["M6", 31.596, 57.057], ["M6", 44.096, 57.057], ["M6", 56.596, 57.057], ["M6", 69.096, 57.057], ["M6", 81.596, 57.057], ["M6", 94.096, 57.057], ["M6", 106.596, 57.057],
]
sources.VSS = [
    ["M6", 5.452, 2.673], ["M6", 17.952, 2.673], ["M6", 30.452, 2.673], ["M6", 42.952, 2.673], ["M6", 55.452, 2.673], ["M6", 67.952, 2.673], ["M6", 80.452, 2.673], ["M6", 92.952, 2.673], ["M6", 105.452, 2.673],
    ["M6", 5.452, 8.073], ["M6", 17.952, 8.073], ["M6", 30.452, 8.073], ["M6", 42.952, 8.073], ["M6", 55.452, 8.073], ["M6", 67.952, 8.073], ["M6", 80.452, 8.073], ["M6", 92.952, 8.073], ["M6", 105.452, 8.073],
    ["M6", 5.452, 13.473], ["M6", 17.952, 13.473], ["M6", 30.452, 13.473], ["M6", 42.952, 13.473], ["M6", 55.452, 13.473], ["M6", 67.952, 13.473], ["M6", 80.452, 13.473], ["M6", 92.952, 13.473], ["M6", 105.452, 13.473],
    ["M6", 5.452, 18.873], ["M6", 17.952, 18.873], ["M6", 30.452, 18.873], ["M6", 42.952, 18.873], ["M6", 55.452, 18.873], ["M6", 67.952, 18.873], ["M6", 80.452, 18.873], ["M6", 92.952, 18.873], ["M6", 105.452, 18.873],
    ["M6", 5.452, 24.273], ["M6", 17.952, 24.273], ["M6", 30.452, 24.273], ["M6", 42.952, 24.273], ["M6", 55.452, 24.273], ["M6", 67.952, 24.273], ["M6", 80.452, 24.273], ["M6", 92.952, 24.273], ["M6", 105.452, 24.273],
    ["M6", 5.452, 29.673], ["M6", 17.952, 29.673], ["M6", 30.452, 29.673], ["M6", 42.952, 29.673], ["M6", 55.452, 29.673], ["M6", 67.952, 29.673], ["M6", 80.452, 29.673], ["M6", 92.952, 29.673], ["M6", 105.452, 29.673],
    ["M6", 5.452, 35.073], ["M6", 17.952, 35.073], ["M6", 30.452, 35.073], ["M6", 42.952, 35.073], ["M6", 55.452, 35.073], ["M6", 67.952, 35.073], ["M6", 80.452, 35.073], ["M6", 92.952, 35.073], ["M6", 105.452, 35.073],
    ["M6", 5.452, 40.473], ["M6", 17.952, 40.473], ["M6", 30.452, 40.473], ["M6", 42.952, 40.473], ["M6", 55.452, 40.473], ["M6", 67.952, 40.473], ["M6", 80.452, 40.473], ["M6", 92.952, 40.473], ["M6", 105.452, 40.473],
    ["M6", 5.452, 45.873], ["M6", 17.952, 45.873], ["M6", 30.452, 45.873], ["M6", 42.952, 45.873], ["M6", 55.452, 45.873], ["M6", 67.952, 45.873], ["M6", 80.452, 45.873], ["M6", 92.952, 45.873], ["M6", 105.452, 45.873],
    ["M6", 5.452, 51.273], ["M6", 17.952, 51.273], ["M6", 30.452, 51.273], ["M6", 42.952, 51.273], ["M6", 55.452, 51.273], ["M6", 67.952, 51.273], ["M6", 80.452, 51.273], ["M6", 92.952, 51.273], ["M6", 105.452, 51.273],
    ["M6", 5.452, 56.673], ["M6", 17.952, 56.673], ["M6", 30.452, 56.673], ["M6", 42.952, 56.673], ["M6", 55.452, 56.673], ["M6", 67.952, 56.673], ["M6", 80.452, 56.673], ["M6", 92.952, 56.673], ["M6", 105.452, 56.673],
]
