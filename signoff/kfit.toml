include = "signoff/kfit.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/asap7/kfit/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/kfit/base/6_final.odb"
gds = "build/orfs/results/asap7/kfit/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/kfit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kfit_shift.sdc"]

# SCAN
# The scan inputs are read in functional mode only by the unselected scan
# input of each flop, so they get the object stream's budget there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; functional mode holds both test inputs low"

# POWER
[power]
workload = "test=workload"
mode = "func"
