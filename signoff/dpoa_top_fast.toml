include = "signoff/dpoa_top_fast.limits.toml"
design = "designs/dpoa_top.json"
# The top's decks and flat simulation of eight partitions take several times a block's time
patience = 3

[files]
synth = "build/dpoa_top/1_synth.v"
def = "build/dpoa_top/6_final.def"
gds = "build/dpoa_top/6_final.gds"

# The stream partition, by the views of its routed layout and its own whole sign-off run
[[macro]]
name = "dpoa_stream"
lef = "build/dpoa_stream/views/dpoa_stream.lef"
gds = "build/dpoa_stream/6_final.gds"
lib = { slow = "build/dpoa_stream/views/dpoa_stream_slow.lib", typical = "build/dpoa_stream/views/dpoa_stream_typical.lib", fast = "build/dpoa_stream/views/dpoa_stream_fast.lib" }
report = "build/signoff_full_dpoa_stream_fast/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dpoa_top_fast.func.sdc"]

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

# Bumps 50 um apart on each rail, 33 a rail in eleven rows on the 561.6 um die, each modelled
# as three points along the M9 strap under its 16 um pad: VDD on the straps at x = 22.66, 72.66 and 122.66 um, VSS on those at
# x = 32.16, 82.16 and 132.16 um, in rows from y = 13.5 um.
# Each partition counts at its own sign-off run's power, with its register files at their Liberty
# figure, the basis on which the partition itself is judged.
[power]
# The workload runs at the fast grade's period, as sign-off times its power
workload = "test=workload +period_ns=0.75"
sources.VDD = [
    ["M9", 22.66, 7.5], ["M9", 22.66, 13.5], ["M9", 22.66, 19.5],
    ["M9", 72.66, 7.5], ["M9", 72.66, 13.5], ["M9", 72.66, 19.5],
    ["M9", 122.66, 7.5], ["M9", 122.66, 13.5], ["M9", 122.66, 19.5],
    ["M9", 22.66, 57.5], ["M9", 22.66, 63.5], ["M9", 22.66, 69.5],
    ["M9", 72.66, 57.5], ["M9", 72.66, 63.5], ["M9", 72.66, 69.5],
    ["M9", 122.66, 57.5], ["M9", 122.66, 63.5], ["M9", 122.66, 69.5],
    ["M9", 22.66, 107.5], ["M9", 22.66, 113.5], ["M9", 22.66, 119.5],
    ["M9", 72.66, 107.5], ["M9", 72.66, 113.5], ["M9", 72.66, 119.5],
    ["M9", 122.66, 107.5], ["M9", 122.66, 113.5], ["M9", 122.66, 119.5],
    ["M9", 22.66, 157.5], ["M9", 22.66, 163.5], ["M9", 22.66, 169.5],
    ["M9", 72.66, 157.5], ["M9", 72.66, 163.5], ["M9", 72.66, 169.5],
    ["M9", 122.66, 157.5], ["M9", 122.66, 163.5], ["M9", 122.66, 169.5],
    ["M9", 22.66, 207.5], ["M9", 22.66, 213.5], ["M9", 22.66, 219.5],
    ["M9", 72.66, 207.5], ["M9", 72.66, 213.5], ["M9", 72.66, 219.5],
    ["M9", 122.66, 207.5], ["M9", 122.66, 213.5], ["M9", 122.66, 219.5],
    ["M9", 22.66, 257.5], ["M9", 22.66, 263.5], ["M9", 22.66, 269.5],
    ["M9", 72.66, 257.5], ["M9", 72.66, 263.5], ["M9", 72.66, 269.5],
    ["M9", 122.66, 257.5], ["M9", 122.66, 263.5], ["M9", 122.66, 269.5],
    ["M9", 22.66, 307.5], ["M9", 22.66, 313.5], ["M9", 22.66, 319.5],
    ["M9", 72.66, 307.5], ["M9", 72.66, 313.5], ["M9", 72.66, 319.5],
    ["M9", 122.66, 307.5], ["M9", 122.66, 313.5], ["M9", 122.66, 319.5],
    ["M9", 22.66, 357.5], ["M9", 22.66, 363.5], ["M9", 22.66, 369.5],
    ["M9", 72.66, 357.5], ["M9", 72.66, 363.5], ["M9", 72.66, 369.5],
    ["M9", 122.66, 357.5], ["M9", 122.66, 363.5], ["M9", 122.66, 369.5],
    ["M9", 22.66, 407.5], ["M9", 22.66, 413.5], ["M9", 22.66, 419.5],
    ["M9", 72.66, 407.5], ["M9", 72.66, 413.5], ["M9", 72.66, 419.5],
    ["M9", 122.66, 407.5], ["M9", 122.66, 413.5], ["M9", 122.66, 419.5],
    ["M9", 22.66, 457.5], ["M9", 22.66, 463.5], ["M9", 22.66, 469.5],
    ["M9", 72.66, 457.5], ["M9", 72.66, 463.5], ["M9", 72.66, 469.5],
    ["M9", 122.66, 457.5], ["M9", 122.66, 463.5], ["M9", 122.66, 469.5],
    ["M9", 22.66, 507.5], ["M9", 22.66, 513.5], ["M9", 22.66, 519.5],
    ["M9", 72.66, 507.5], ["M9", 72.66, 513.5], ["M9", 72.66, 519.5],
    ["M9", 122.66, 507.5], ["M9", 122.66, 513.5], ["M9", 122.66, 519.5],
]
sources.VSS = [
    ["M9", 32.16, 7.5], ["M9", 32.16, 13.5], ["M9", 32.16, 19.5],
    ["M9", 82.16, 7.5], ["M9", 82.16, 13.5], ["M9", 82.16, 19.5],
    ["M9", 132.16, 7.5], ["M9", 132.16, 13.5], ["M9", 132.16, 19.5],
    ["M9", 32.16, 57.5], ["M9", 32.16, 63.5], ["M9", 32.16, 69.5],
    ["M9", 82.16, 57.5], ["M9", 82.16, 63.5], ["M9", 82.16, 69.5],
    ["M9", 132.16, 57.5], ["M9", 132.16, 63.5], ["M9", 132.16, 69.5],
    ["M9", 32.16, 107.5], ["M9", 32.16, 113.5], ["M9", 32.16, 119.5],
    ["M9", 82.16, 107.5], ["M9", 82.16, 113.5], ["M9", 82.16, 119.5],
    ["M9", 132.16, 107.5], ["M9", 132.16, 113.5], ["M9", 132.16, 119.5],
    ["M9", 32.16, 157.5], ["M9", 32.16, 163.5], ["M9", 32.16, 169.5],
    ["M9", 82.16, 157.5], ["M9", 82.16, 163.5], ["M9", 82.16, 169.5],
    ["M9", 132.16, 157.5], ["M9", 132.16, 163.5], ["M9", 132.16, 169.5],
    ["M9", 32.16, 207.5], ["M9", 32.16, 213.5], ["M9", 32.16, 219.5],
    ["M9", 82.16, 207.5], ["M9", 82.16, 213.5], ["M9", 82.16, 219.5],
    ["M9", 132.16, 207.5], ["M9", 132.16, 213.5], ["M9", 132.16, 219.5],
    ["M9", 32.16, 257.5], ["M9", 32.16, 263.5], ["M9", 32.16, 269.5],
    ["M9", 82.16, 257.5], ["M9", 82.16, 263.5], ["M9", 82.16, 269.5],
    ["M9", 132.16, 257.5], ["M9", 132.16, 263.5], ["M9", 132.16, 269.5],
    ["M9", 32.16, 307.5], ["M9", 32.16, 313.5], ["M9", 32.16, 319.5],
    ["M9", 82.16, 307.5], ["M9", 82.16, 313.5], ["M9", 82.16, 319.5],
    ["M9", 132.16, 307.5], ["M9", 132.16, 313.5], ["M9", 132.16, 319.5],
    ["M9", 32.16, 357.5], ["M9", 32.16, 363.5], ["M9", 32.16, 369.5],
    ["M9", 82.16, 357.5], ["M9", 82.16, 363.5], ["M9", 82.16, 369.5],
    ["M9", 132.16, 357.5], ["M9", 132.16, 363.5], ["M9", 132.16, 369.5],
    ["M9", 32.16, 407.5], ["M9", 32.16, 413.5], ["M9", 32.16, 419.5],
    ["M9", 82.16, 407.5], ["M9", 82.16, 413.5], ["M9", 82.16, 419.5],
    ["M9", 132.16, 407.5], ["M9", 132.16, 413.5], ["M9", 132.16, 419.5],
    ["M9", 32.16, 457.5], ["M9", 32.16, 463.5], ["M9", 32.16, 469.5],
    ["M9", 82.16, 457.5], ["M9", 82.16, 463.5], ["M9", 82.16, 469.5],
    ["M9", 132.16, 457.5], ["M9", 132.16, 463.5], ["M9", 132.16, 469.5],
    ["M9", 32.16, 507.5], ["M9", 32.16, 513.5], ["M9", 32.16, 519.5],
    ["M9", 82.16, 507.5], ["M9", 82.16, 513.5], ["M9", 82.16, 519.5],
    ["M9", 132.16, 507.5], ["M9", 132.16, 513.5], ["M9", 132.16, 519.5],
]
