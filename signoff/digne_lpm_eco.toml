include = "signoff/digne_lpm_eco.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/eco/eco.odb"
gds = "build/eco/eco.gds"

# FROZEN BASE REVISION
# B0 adds hold and midpoint buffers to A0's routed database and gives some drivers a larger
# size. Placement is not kept, since those cells move when they are legalized.
[frozen]
start = "build/backend/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "hold and transition ECO on the routed base revision, which keeps its function, clock tree, pins and outline"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/digne_lpm_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/digne_lpm_eco_shift.sdc"]

# MACROS
# The kit's model ORs writes into the old word; ours replaces it.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39_model.v"]

# CLOCK AND RESET PINS
# Sign-off wants a driver on every input; these pins have no budget of their own.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# In shift every port is timed against the 10 ns clocks with the scan budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In func the scan ports carry nothing; the SDC gives them the update and response ports' budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement; in operation both scan controls are low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "lockup latch between the fabric and core flops of scan chain 11"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave answers BUSY like IDLE and SEQ like NONSEQ, so only HTRANS[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.request_toggle", "u_regs.acknowledge_toggle"]
reason = "register bridge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.word_held", "u_ahb_port.write_held", "u_ahb_port.write_data_held"]
reason = "held steady from before the request toggle until the acknowledge returns; captured on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.answer_error"]
reason = "loaded a cycle before the acknowledge toggles and held until the next request; captured on the synchronized acknowledge"
