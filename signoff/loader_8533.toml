include = "signoff/loader_8533.limits.toml"
design = "designs/loader_8533.json"

[files]
synth = "build/loader_8533/synth/loader.v"
def = "build/loader_8533/final/loader.def"
gds = "build/loader_8533/final/loader.gds"

[[mode]]
name = "func"
sdc = ["constraints/loader_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loader_8533_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched into chains after global placement, while the RTL holds the scan ports with scan_out tied low"

# Pin budgets, from the mean clock arrival at the partition's registers
# The constraints carry these budgets or wider ones; a name that matches first binds.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "idx_ready"
modes = ["func"]
output_ns = [-0.03, 0.48]

[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = "tile_credit"
modes = ["func"]
input_ns = [0.0, 0.504]

[[timing.port]]
name = "tile_*"
modes = ["func"]
output_ns = [-0.04, 0.624]

[[timing.port]]
name = "req_valid*"
modes = ["func"]
output_ns = [-0.024, 0.72]

[[timing.port]]
name = "req_*"
modes = ["func"]
output_ns = [-0.024, 0.3]

[[timing.port]]
name = "crd*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_enable"
modes = ["func"]
input_ns = [0.02, 0.3]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "stat_tile"
modes = ["func"]
output_ns = [-0.01, 0.3]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

# cfg_enable leaves a register of the top no earlier than 20 ps after the mean arrival in both modes
[[timing.port]]
name = "cfg_enable"
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "constant_output"
names = ["req_mask[16]", "req_mask[32]", "req_mask[33]", "req_mask[48]", "req_mask[49]", "req_mask[50]", "req_mask[64]", "req_mask[65]", "req_mask[66]", "req_mask[67]", "req_mask[80]", "req_mask[81]", "req_mask[82]", "req_mask[83]", "req_mask[84]", "req_mask[96]", "req_mask[97]", "req_mask[98]", "req_mask[99]", "req_mask[100]", "req_mask[101]", "req_mask[112]", "req_mask[113]", "req_mask[114]", "req_mask[115]", "req_mask[116]", "req_mask[117]", "req_mask[118]"]
reason = "the row in request slot s is the first of its index at tile slot s or later, so its mask bits for slots below s are always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the LOADER has no reset synchronizer or clock mux for test mode to bypass; the pin keeps the partitions' test interface alike"

# Committed views, equal to a rebuild
[[rebuilt]]
committed = "views/loader_8533/glu_loader.lef"
built = "build/loader_8533/views/glu_loader.lef"

[[rebuilt]]
committed = "views/loader_8533/glu_loader_*.lib"
built = "build/loader_8533/views/glu_loader_*.lib"

# Release 1.0's final layout, whose place the grade takes
[frozen]
start = "build/loader/final/loader.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again from synthesis at 937.5 ps, and takes 1.0's place in the shader core: the same ports, die, core, pin shapes and pin order"
