# Sign-off configuration of the flat chukar level
include = "signoff/chukar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chukar/results/asap7/chukar/base/1_2_yosys.v"
odb = "build/chukar/results/asap7/chukar/base/6_final.odb"
gds = "build/chukar/results/asap7/chukar/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/chukar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chukar_shift.sdc"]

# own models of the two SRAMs (the kit ships empty stubs)
[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.sv"]

# ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the functional budgets also hold in scan shift, where the ports stay timed against their clocks
[[timing.port]]
name = "beam_*"
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its domain only through its two-flop reset synchronizer"


# scan ports: the specification gives no budget, so they hold the ones the SDC sets (chain 11 on pclk)
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[power]
workload = "test=workload"

# scan chains stitched at placement; the RTL declares the ports and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the twelve chains are stitched by location after global placement, so the RTL has no chain"
