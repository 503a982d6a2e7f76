include = "signoff/fcp_bank.limits.toml"
design = "designs/fcp_bank_eco1.json"

# Tool time-outs run long at 33,000 cells with six memories.
patience = 2

# The revision is the base RTL with eco/eco1/rtl.patch applied by make rev-rtl
# REV=eco1. Its netlist is the patched RTL synthesized alone, and its layout
# the routed base with the patch of make bank-rev-eco REV=eco1.
[files]
synth = "build/fcp_bank/results/asap7/fcp_bank/eco1/1_2_yosys.v"
odb = "build/fcp_bank/results/asap7/fcp_bank/eco1/6_final.odb"
gds = "build/fcp_bank/results/asap7/fcp_bank/eco1/6_final.gds"

# FROZEN BASE
# The patch adds the five flops of the wait count on existing clock leaves,
# and removes the one base cell that drives nothing after it. Every added,
# resized and removed cell is listed with its reason in
# build/fcp_bank/results/asap7/fcp_bank/eco1/changes.csv.
[frozen]
start = "build/fcp_bank/results/asap7/fcp_bank/eco/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_arbiter.insert_wait*", "_42961_"]
reason = "a functional ECO on the routed base keeps its clock tree, placement, pins and outline, except the arbiter's new wait-count flops on existing clock leaves and the base cell that the patch leaves without a load"

# POWER
# Static drop is fed over every M6 strap pin of the partition, which sign-off
# does by default, so no feed points are named here.

# MEMORIES
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The partition is tested where it stands, in the top's bench, which also
# needs the window memory.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fcp_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcp_bank.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches eight chains after global placement"

# PORT BUDGETS
# Every partition port is registered on both sides. The top keeps 600 ps of
# each 941 ps crossing for its register and the wire to the partition pin.
# Drivers and loads are the specification's, repeated in each entry.
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ins_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 5

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.600]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
