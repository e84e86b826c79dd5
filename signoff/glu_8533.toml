include = "signoff/glu_8533.limits.toml"
design = "designs/glu_8533.json"

# Timing views of the partitions
[vars]
loader_slow = "build/loader_8533/views/glu_loader_ss.lib"
loader_typical = "build/loader_8533/views/glu_loader_tt.lib"
loader_fast = "build/loader_8533/views/glu_loader_ff.lib"
smem_slow = "build/smem_8533/views/glu_smem_ss.lib"
smem_typical = "build/smem_8533/views/glu_smem_tt.lib"
smem_fast = "build/smem_8533/views/glu_smem_ff.lib"

[files]
synth = "build/glu_8533/synth/glu.v"
def = "build/glu_8533/final/glu.def"
gds = "build/glu_8533/final/glu.gds"

[[mode]]
name = "func"
sdc = ["constraints/glu_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glu_8533_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "glu_loader"
lef = "build/loader_8533/views/glu_loader.lef"
gds = "build/loader_8533/final/loader.gds"
lib = { slow = "$loader_slow", typical = "$loader_typical", fast = "$loader_fast" }

[[macro]]
name = "glu_smem"
lef = "build/smem_8533/views/glu_smem.lef"
gds = "build/smem_8533/final/smem.gds"
lib = { slow = "$smem_slow", typical = "$smem_typical", fast = "$smem_fast" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at any time and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so that the tester drives the core reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_cdc.ctrl_req", "u_ctrl_cdc.ctrl_ack", "u_status_cdc.status_req", "u_status_cdc.status_ack"]
reason = "request and acknowledge of the CTRL and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_cdc.ctrl_hold", "u_status_cdc.status_hold"]
reason = "held while the request is pending and captured only when the synchronized request enables it"

[[crossing]]
scheme = "static"
from = [
  "u_loader0.req_mask[16]", "u_loader0.req_mask[32]", "u_loader0.req_mask[33]", "u_loader0.req_mask[48]", "u_loader0.req_mask[49]", "u_loader0.req_mask[50]", "u_loader0.req_mask[64]", "u_loader0.req_mask[65]", "u_loader0.req_mask[66]", "u_loader0.req_mask[67]", "u_loader0.req_mask[80]", "u_loader0.req_mask[81]", "u_loader0.req_mask[82]", "u_loader0.req_mask[83]", "u_loader0.req_mask[84]", "u_loader0.req_mask[96]", "u_loader0.req_mask[97]", "u_loader0.req_mask[98]", "u_loader0.req_mask[99]", "u_loader0.req_mask[100]", "u_loader0.req_mask[101]", "u_loader0.req_mask[112]", "u_loader0.req_mask[113]", "u_loader0.req_mask[114]", "u_loader0.req_mask[115]", "u_loader0.req_mask[116]", "u_loader0.req_mask[117]", "u_loader0.req_mask[118]",
  "u_loader1.req_mask[16]", "u_loader1.req_mask[32]", "u_loader1.req_mask[33]", "u_loader1.req_mask[48]", "u_loader1.req_mask[49]", "u_loader1.req_mask[50]", "u_loader1.req_mask[64]", "u_loader1.req_mask[65]", "u_loader1.req_mask[66]", "u_loader1.req_mask[67]", "u_loader1.req_mask[80]", "u_loader1.req_mask[81]", "u_loader1.req_mask[82]", "u_loader1.req_mask[83]", "u_loader1.req_mask[84]", "u_loader1.req_mask[96]", "u_loader1.req_mask[97]", "u_loader1.req_mask[98]", "u_loader1.req_mask[99]", "u_loader1.req_mask[100]", "u_loader1.req_mask[101]", "u_loader1.req_mask[112]", "u_loader1.req_mask[113]", "u_loader1.req_mask[114]", "u_loader1.req_mask[115]", "u_loader1.req_mask[116]", "u_loader1.req_mask[117]", "u_loader1.req_mask[118]",
  "u_loader2.req_mask[16]", "u_loader2.req_mask[32]", "u_loader2.req_mask[33]", "u_loader2.req_mask[48]", "u_loader2.req_mask[49]", "u_loader2.req_mask[50]", "u_loader2.req_mask[64]", "u_loader2.req_mask[65]", "u_loader2.req_mask[66]", "u_loader2.req_mask[67]", "u_loader2.req_mask[80]", "u_loader2.req_mask[81]", "u_loader2.req_mask[82]", "u_loader2.req_mask[83]", "u_loader2.req_mask[84]", "u_loader2.req_mask[96]", "u_loader2.req_mask[97]", "u_loader2.req_mask[98]", "u_loader2.req_mask[99]", "u_loader2.req_mask[100]", "u_loader2.req_mask[101]", "u_loader2.req_mask[112]", "u_loader2.req_mask[113]", "u_loader2.req_mask[114]", "u_loader2.req_mask[115]", "u_loader2.req_mask[116]", "u_loader2.req_mask[117]", "u_loader2.req_mask[118]",
  "u_loader3.req_mask[16]", "u_loader3.req_mask[32]", "u_loader3.req_mask[33]", "u_loader3.req_mask[48]", "u_loader3.req_mask[49]", "u_loader3.req_mask[50]", "u_loader3.req_mask[64]", "u_loader3.req_mask[65]", "u_loader3.req_mask[66]", "u_loader3.req_mask[67]", "u_loader3.req_mask[80]", "u_loader3.req_mask[81]", "u_loader3.req_mask[82]", "u_loader3.req_mask[83]", "u_loader3.req_mask[84]", "u_loader3.req_mask[96]", "u_loader3.req_mask[97]", "u_loader3.req_mask[98]", "u_loader3.req_mask[99]", "u_loader3.req_mask[100]", "u_loader3.req_mask[101]", "u_loader3.req_mask[112]", "u_loader3.req_mask[113]", "u_loader3.req_mask[114]", "u_loader3.req_mask[115]", "u_loader3.req_mask[116]", "u_loader3.req_mask[117]", "u_loader3.req_mask[118]",
]
reason = "mask bits that no row slot can set are tied low inside the LOADER, so its timing view gives them no clock"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched into chains after global placement, while the RTL holds the scan ports with scan_out tied low"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the slave decodes word addresses (HADDR[1:0] unused, a transfer that is not a word gets ERROR from HSIZE), tells NONSEQ from SEQ by nothing (HTRANS[0] unused), and its only writable register, CTRL, has four bits"

# Committed views, equal to a rebuild
[[rebuilt]]
committed = "views/glu_8533/glu.lef"
built = "build/glu_8533/views/glu.lef"

[[rebuilt]]
committed = "views/glu_8533/glu_*.lib"
built = "build/glu_8533/views/glu_*.lib"

# Release 1.0's final layout, whose place the grade takes
[frozen]
start = "build/glu/final/glu.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again from synthesis at 937.5 ps, and takes 1.0's place in the shader core: the same ports, die, core, pin shapes and pin order"
