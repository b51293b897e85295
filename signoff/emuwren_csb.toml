# emuwren_csb, the top level with its four csb_slice instances
include = "signoff/emuwren_csb.limits.toml"
design = "design.json"

[files]
synth = "build/emuwren_csb/1_synth/synth.v"
odb = "build/emuwren_csb/6_final/final.odb"
gds = "build/emuwren_csb/6_final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/emuwren_csb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emuwren_csb.shift.sdc"]

[[macro]]
name = "csb_slice"
lef = "build/csb_slice/views/csb_slice.lef"
gds = "build/csb_slice/6_final/final.gds"
lib = { slow = "build/csb_slice/views/csb_slice_SS.lib", typical = "build/csb_slice/views/csb_slice_TT.lib", fast = "build/csb_slice/views/csb_slice_FF.lib" }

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

# Scan ports are static tester pins in func; they keep a budget and their hold check
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.0]
