include = "signoff/kfit.limits.toml"
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/kfit/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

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

# CROSSINGS
# In scan shift the reset synchronizers are links of the chains, so the raw
# resets are not judged there. Shift is tested by the scan shift simulation.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan shift mode; the reset synchronizer flops are shifted as chain links and the resets are held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-flop synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.u_sync.stage1"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the two-flop synchronizer of pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_slave.req", "u_regs.u_core.ack", "u_regs.u_core.core_reset"]
reason = "request and acknowledge levels of the four-phase handshake, and the core reset state seen by the APB slave, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_slave.req_addr", "u_regs.u_slave.req_write", "u_regs.u_slave.req_wdata"]
reason = "held by the APB slave from before req rises until ack is seen, and sampled in the core only on the synchronized req edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.ack_rdata", "u_regs.u_core.ack_error"]
reason = "held by the core from before ack rises until req falls, and sampled by the APB slave only on the synchronized ack edge"
