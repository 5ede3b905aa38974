# [frozen] is written by scripts/eco_frozen.py from the cells that the
# ECO replaced (make eco checks it against the run).
include = ["signoff/kfit.limits.toml", "signoff/kfit_eco_frozen.toml"]
design = "design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/kfit/eco"
reference = "build/flow/results/asap7/kfit/eco_ref"
stage = "6_final"
kit = "build/kit"
libs = "build/kit/lib"

# The ECO replaces cells but keeps the function, so its netlist is compared
# with the RTL synthesized again on the updated kit (make eco-ref), which the
# corners' Liberty copies describe. The frozen synthesized netlist holds
# AOI211 and AOI221 cells, which the copies lack (run r15).
[files]
synth = "$reference/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# CORNERS ON THE UPDATED KIT
# Each corner reads the update's Liberty copies, which lack the banned
# masters, so that a banned instance cannot be linked or timed, and the
# update's extraction rules with the raised wire capacitance.
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$libs/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"
lib = [
  "$libs/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$libs/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$libs/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$libs/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[46]", "cand_data[47]", "cand_data[62]", "cand_data[63]"]
reason = "bits 15:12 of the candidate word are zero by format, and both square-root masses fit in 14 bits, so bits 47:46 and 63:62 are always 0"

[[allow]]
what = "unread_input"
names = ["obj_data[36]", "obj_data[37]", "obj_data[38]", "obj_data[39]", "obj_data[40]", "obj_data[41]", "obj_data[42]", "obj_data[43]", "obj_data[44]", "obj_data[45]", "obj_data[46]", "obj_data[47]", "obj_data[48]", "obj_data[49]", "obj_data[50]", "obj_data[51]", "obj_data[52]", "obj_data[53]", "obj_data[54]", "obj_data[55]", "obj_data[56]", "obj_data[57]", "obj_data[58]", "obj_data[59]", "obj_data[60]", "obj_data[61]", "obj_data[62]", "obj_data[63]", "paddr[0]", "paddr[1]"]
reason = "bits 63:36 of the object word are unused by format, and APB byte address bits 1:0 are ignored because every register is a 32-bit word"

# CROSSINGS
# Sign-off searches the functional mode only, since shift mode does
# nothing but shift the chains.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.u_sync.stage1"]
modes = ["func"]
reason = "core reset pin, sampled by the two-flop synchronizer of clk, so that both its assertion and its release reach the core on clock edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.u_sync.stage1"]
modes = ["func"]
reason = "APB reset pin, sampled by the two-flop synchronizer of pclk, so that both its assertion and its release reach the slave on clock edges"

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
