# Sign-off configuration of the flat chukar level
include = "signoff/chukar.limits.toml"
design = "design.json"
patience = 4

# the ECO on the routed database gives the signed-off layout (make eco); -D variant=base judges the
# routed database before it
[vars]
variant = "eco"

[files]
synth = "build/chukar/results/asap7/chukar/base/1_2_yosys.v"
odb = "build/chukar/results/asap7/chukar/$variant/6_final.odb"
gds = "build/chukar/results/asap7/chukar/$variant/6_final.gds"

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

# the APB bridge (apb_regs): a four-phase request and acknowledge, each through a two-flop sync_cell
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack", "u_apb_regs.request"]
reason = "the bridge's request (pclk) and acknowledge (clk), each into a two-flop sync_cell of the other clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.q2"]
reason = "the core's synchronized reset reaches the APB half only through the two-flop sync_cell u_core_reset_sync, so that an access to a core in reset ends in an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_write", "u_apb_regs.held_addr", "u_apb_regs.held_wdata"]
to = ["u_apb_regs.cmd_write", "u_apb_regs.cmd_addr", "u_apb_regs.cmd_wdata"]
reason = "held on pclk from before the request rises until the acknowledge is seen; the clk half loads them only on serve, which follows from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.served_rdata", "u_apb_regs.served_error"]
to = ["u_apb_regs.resp_rdata", "u_apb_regs.resp_error"]
reason = "written on clk the cycle before the acknowledge rises and held until the next access; the pclk half loads them only when the synchronized acknowledge is high"

# ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 16 bits, and the bridge latches an access on psel alone, so that an access whose setup phase falls while the bridge settles is still taken; the wait states come from pready"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]",
         "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register drives these read-data bits: the widest register is 17 bits (seeded groups and the queue flag), and the block identifier 0x43420001 is zero there"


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

# hand-off views: the committed abstract and timing models equal the ones make views builds from the
# signed-off database (flow/views_lef.tcl, flow/views_liberty.tcl; make views-commit copies them)
[[rebuilt]]
committed = "views/chukar.lef"
built = "build/chukar/views/chukar.lef"

[[rebuilt]]
committed = "views/chukar_*.lib"
built = "build/chukar/views/chukar_*.lib"

# the block's share of the 3% static drop on each rail: 1% (7 mV), the rest is the top level's (the
# specification, Power grid). The locked limit is the whole 3%, which no [limits] entry may restate.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
