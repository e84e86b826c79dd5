include = "signoff/smem_8533.limits.toml"
design = "designs/smem_8533.json"

[files]
synth = "build/smem_8533/synth/smem.v"
def = "build/smem_8533/final/smem.def"
gds = "build/smem_8533/final/smem.gds"

[[mode]]
name = "func"
sdc = ["constraints/smem_8533_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_shift.sdc"]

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
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "crd*"
modes = ["func"]
output_ns = [-0.014, 0.3]

[[timing.port]]
name = "rsp*_valid*"
modes = ["func"]
output_ns = [-0.014, 0.68]

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [-0.014, 0.3]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.55]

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
input_ns = [0.0, 0.64]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "SMEM has no reset synchronizer or clock mux for test mode to bypass; the pin keeps the partitions' test interface alike"

# Committed views, equal to a rebuild
[[rebuilt]]
committed = "views/smem_8533/glu_smem.lef"
built = "build/smem_8533/views/glu_smem.lef"

[[rebuilt]]
committed = "views/smem_8533/glu_smem_*.lib"
built = "build/smem_8533/views/glu_smem_*.lib"

# Release 1.0's final layout, whose place the grade takes
[frozen]
start = "build/smem/final/smem.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again from synthesis at 937.5 ps, and takes 1.0's place in the shader core: the same ports, die, core, pin shapes and pin order"
