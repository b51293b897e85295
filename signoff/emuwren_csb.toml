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

# Clock-domain crossings of the register port and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req", "u_core_regs.core_ack", "core_ready"]
reason = "four-phase handshake between clk_reg and clk_core: request, acknowledge and core-ready are levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_addr", "u_reg_port.core_wdata", "u_core_regs.core_error", "u_core_regs.core_rdata"]
reason = "held stable while the request or the acknowledge is up, and captured only behind that level's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins; each reaches only its reset synchronizers, and rst_core_n also a synchronizer in the clk_reg domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["tr_ready"]
reason = "tr_ready must fall with the reset pin before any clock edge, so the pin gates the registered ready flag"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan shift scan_en holds the synchronized resets inactive"
