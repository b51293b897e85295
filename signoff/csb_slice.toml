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
