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

# Scan ports are static tester pins in func: they keep a budget and their hold check
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.0]

# Clock-domain crossings of the register port and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req", "u_core_regs.core_ack", "u_core_regs.core_ready"]
reason = "four-phase handshake between clk_reg and clk_core: request, acknowledge and core-ready are levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_addr", "u_reg_port.core_wdata", "u_core_regs.core_error", "u_core_regs.core_rdata"]
reason = "held stable while the request or the acknowledge is up, and captured only behind that level's synchronizer"

# rst_core_n also gates tr_ready on its way to the port, so that tr_ready falls with the pin before any
# clock edge. That path ends at a port, not at a register, so it is no crossing; the bench checks the fall.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins; each reaches only the reset inputs of its reset synchronizers, rst_core_n those of u_core_reset_sync (clk_core) and u_core_up_sync (clk_reg), rst_reg_n those of u_reg_reset_sync; u_core_up_sync falls with rst_core_n and is read only by the one clk_reg flop u_reg_port.core_up_seen, whose output every decision of the register port reads"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in scan shift scan_en holds the synchronized resets inactive"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the top's scan inputs of the slice chains go straight to the slices' scan_in pins; in func scan_en is 0, so every scan flop takes its D input and no scan input is captured"

[[crossing]]
scheme = "other"
from = ["u_slice*.pt_release"]
to = ["u_dispatch.pending_count"]
reason = "pt_release is a release count of at most one a cycle: bit 1 is tied low inside the slice, so the slice's timing view gives it no clock and the top reads a constant; bit 0 is timed from clk_core"

# Trace message bits that the checker never reads
[[allow]]
what = "unread_input"
names = [
  "tr_m0_data[7]", "tr_m0_data[11]", "tr_m0_data[21]", "tr_m0_data[22]", "tr_m0_data[23]", "tr_m0_data[24]", "tr_m0_data[25]", "tr_m0_data[26]",
  "tr_m0_data[27]", "tr_m0_data[28]", "tr_m0_data[29]", "tr_m0_data[30]", "tr_m0_data[31]", "tr_m0_data[32]", "tr_m0_data[33]", "tr_m0_data[34]",
  "tr_m0_data[35]", "tr_m0_data[36]", "tr_m0_data[37]", "tr_m0_data[80]", "tr_m0_data[81]", "tr_m0_data[82]", "tr_m0_data[83]", "tr_m0_data[84]",
  "tr_m0_data[85]", "tr_m0_data[86]", "tr_m0_data[87]", "tr_m0_data[88]", "tr_m0_data[89]", "tr_m0_data[90]", "tr_m0_data[91]", "tr_m0_data[92]",
  "tr_m0_data[93]", "tr_m0_data[94]", "tr_m0_data[95]", "tr_m0_data[96]", "tr_m0_data[97]", "tr_m0_data[98]", "tr_m0_data[99]", "tr_m0_data[100]",
  "tr_m0_data[101]", "tr_m0_data[102]", "tr_m0_data[103]", "tr_m0_data[104]", "tr_m0_data[105]", "tr_m0_data[106]", "tr_m0_data[107]", "tr_m0_data[108]",
  "tr_m0_data[109]", "tr_m0_data[110]", "tr_m0_data[111]", "tr_m0_data[112]", "tr_m0_data[113]", "tr_m0_data[114]", "tr_m0_data[115]", "tr_m0_data[116]",
  "tr_m0_data[117]", "tr_m0_data[118]", "tr_m0_data[119]", "tr_m0_data[120]", "tr_m0_data[121]", "tr_m0_data[122]", "tr_m0_data[123]", "tr_m0_data[124]",
  "tr_m0_data[125]", "tr_m0_data[126]", "tr_m0_data[127]", "tr_m1_data[7]", "tr_m1_data[11]", "tr_m1_data[21]", "tr_m1_data[22]", "tr_m1_data[23]",
  "tr_m1_data[24]", "tr_m1_data[25]", "tr_m1_data[26]", "tr_m1_data[27]", "tr_m1_data[28]", "tr_m1_data[29]", "tr_m1_data[30]", "tr_m1_data[31]",
  "tr_m1_data[32]", "tr_m1_data[33]", "tr_m1_data[34]", "tr_m1_data[35]", "tr_m1_data[36]", "tr_m1_data[37]", "tr_m1_data[80]", "tr_m1_data[81]",
  "tr_m1_data[82]", "tr_m1_data[83]", "tr_m1_data[84]", "tr_m1_data[85]", "tr_m1_data[86]", "tr_m1_data[87]", "tr_m1_data[88]", "tr_m1_data[89]",
  "tr_m1_data[90]", "tr_m1_data[91]", "tr_m1_data[92]", "tr_m1_data[93]", "tr_m1_data[94]", "tr_m1_data[95]", "tr_m1_data[96]", "tr_m1_data[97]",
  "tr_m1_data[98]", "tr_m1_data[99]", "tr_m1_data[100]", "tr_m1_data[101]", "tr_m1_data[102]", "tr_m1_data[103]", "tr_m1_data[104]", "tr_m1_data[105]",
  "tr_m1_data[106]", "tr_m1_data[107]", "tr_m1_data[108]", "tr_m1_data[109]", "tr_m1_data[110]", "tr_m1_data[111]", "tr_m1_data[112]", "tr_m1_data[113]",
  "tr_m1_data[114]", "tr_m1_data[115]", "tr_m1_data[116]", "tr_m1_data[117]", "tr_m1_data[118]", "tr_m1_data[119]", "tr_m1_data[120]", "tr_m1_data[121]",
  "tr_m1_data[122]", "tr_m1_data[123]", "tr_m1_data[124]", "tr_m1_data[125]", "tr_m1_data[126]", "tr_m1_data[127]",
]
reason = "message bits 7, 11 and 31:21 are reserved, address bits 5:0 are ignored, and bits 127:80 are trace metadata"
