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

# Inputs that the slice never reads
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]",
  "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "slice registers are at most eight bits wide, and write data above bit 7 is ignored"

[[allow]]
what = "unread_input"
names = [
  "d_tag[23]", "d_tag[24]", "d_tag[25]", "d_tag[26]", "d_tag[27]", "d_tag[28]", "d_tag[29]", "d_tag[30]",
  "d_tag[31]",
]
reason = "tag address bits 24:16 are compared with the window at the top before a beat is dispatched"

[[allow]]
what = "unread_input"
names = [
  "m0_data[11]", "m0_data[21]", "m0_data[22]", "m0_data[23]", "m0_data[24]", "m0_data[25]", "m0_data[26]", "m0_data[27]",
  "m0_data[28]", "m0_data[29]", "m0_data[30]", "m0_data[31]", "m0_data[32]", "m0_data[33]", "m0_data[34]", "m0_data[35]",
  "m0_data[36]", "m0_data[37]", "m0_data[48]", "m0_data[49]", "m0_data[50]", "m0_data[51]", "m0_data[52]", "m0_data[53]",
  "m0_data[54]", "m0_data[55]", "m0_data[56]", "m0_data[57]", "m0_data[58]", "m0_data[59]", "m0_data[60]", "m0_data[61]",
  "m0_data[62]", "m0_data[63]", "m0_data[64]", "m0_data[65]", "m0_data[66]", "m0_data[67]", "m0_data[68]", "m0_data[69]",
  "m0_data[70]", "m0_data[71]", "m0_data[72]", "m0_data[73]", "m0_data[74]", "m0_data[75]", "m0_data[76]", "m0_data[77]",
  "m0_data[78]", "m0_data[79]", "m0_data[80]", "m0_data[81]", "m0_data[82]", "m0_data[83]", "m0_data[84]", "m0_data[85]",
  "m0_data[86]", "m0_data[87]", "m0_data[88]", "m0_data[89]", "m0_data[90]", "m0_data[91]", "m0_data[92]", "m0_data[93]",
  "m0_data[94]", "m0_data[95]", "m0_data[96]", "m0_data[97]", "m0_data[98]", "m0_data[99]", "m0_data[100]", "m0_data[101]",
  "m0_data[102]", "m0_data[103]", "m0_data[104]", "m0_data[105]", "m0_data[106]", "m0_data[107]", "m0_data[108]", "m0_data[109]",
  "m0_data[110]", "m0_data[111]", "m0_data[112]", "m0_data[113]", "m0_data[114]", "m0_data[115]", "m0_data[116]", "m0_data[117]",
  "m0_data[118]", "m0_data[119]", "m0_data[120]", "m0_data[121]", "m0_data[122]", "m0_data[123]", "m0_data[124]", "m0_data[125]",
  "m0_data[126]", "m0_data[127]", "m1_data[11]", "m1_data[21]", "m1_data[22]", "m1_data[23]", "m1_data[24]", "m1_data[25]",
  "m1_data[26]", "m1_data[27]", "m1_data[28]", "m1_data[29]", "m1_data[30]", "m1_data[31]", "m1_data[32]", "m1_data[33]",
  "m1_data[34]", "m1_data[35]", "m1_data[36]", "m1_data[37]", "m1_data[48]", "m1_data[49]", "m1_data[50]", "m1_data[51]",
  "m1_data[52]", "m1_data[53]", "m1_data[54]", "m1_data[55]", "m1_data[56]", "m1_data[57]", "m1_data[58]", "m1_data[59]",
  "m1_data[60]", "m1_data[61]", "m1_data[62]", "m1_data[63]", "m1_data[64]", "m1_data[65]", "m1_data[66]", "m1_data[67]",
  "m1_data[68]", "m1_data[69]", "m1_data[70]", "m1_data[71]", "m1_data[72]", "m1_data[73]", "m1_data[74]", "m1_data[75]",
  "m1_data[76]", "m1_data[77]", "m1_data[78]", "m1_data[79]", "m1_data[80]", "m1_data[81]", "m1_data[82]", "m1_data[83]",
  "m1_data[84]", "m1_data[85]", "m1_data[86]", "m1_data[87]", "m1_data[88]", "m1_data[89]", "m1_data[90]", "m1_data[91]",
  "m1_data[92]", "m1_data[93]", "m1_data[94]", "m1_data[95]", "m1_data[96]", "m1_data[97]", "m1_data[98]", "m1_data[99]",
  "m1_data[100]", "m1_data[101]", "m1_data[102]", "m1_data[103]", "m1_data[104]", "m1_data[105]", "m1_data[106]", "m1_data[107]",
  "m1_data[108]", "m1_data[109]", "m1_data[110]", "m1_data[111]", "m1_data[112]", "m1_data[113]", "m1_data[114]", "m1_data[115]",
  "m1_data[116]", "m1_data[117]", "m1_data[118]", "m1_data[119]", "m1_data[120]", "m1_data[121]", "m1_data[122]", "m1_data[123]",
  "m1_data[124]", "m1_data[125]", "m1_data[126]", "m1_data[127]",
]
reason = "message bits 11 and 31:21 are reserved, address bits 5:0 are ignored, address bits 47:16 are compared with the window at the top, and bits 127:80 are trace metadata"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 3.0

[[allow]]
what = "constant_output"
names = ["pt_release[1]"]
reason = "stage X retires at most one pending entry a cycle, an age-out included, so the release count never reaches 2; the port keeps the two bits that the slice interface fixes"
