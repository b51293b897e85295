# csb_slice, hardened once and placed four times in emuwren_csb
include = "signoff/csb_slice.limits.toml"
design = "designs/csb_slice.json"

[files]
synth = "build/csb_slice/1_synth/synth.v"
odb = "build/csb_slice/6_final/final.odb"
gds = "build/csb_slice/6_final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# Slice port budgets: the top's side takes 60% of the period, 705.6 ps of 1,176 ps in func and
# 6.0 ns of 10 ns in shift, and the slice keeps the rest
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7056]
output_ns = [0.0, 0.7056]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
