include = ["signoff/visor_fcp.limits.toml", "signoff/visor_fcp.feeds.toml"]
design = "designs/visor_fcp_eco2.json"

# The RTL is the base RTL with eco/eco2/rtl.patch applied by make rev-rtl
# REV=eco2. The bench is the base bench with two cases from the eco2 model:
# eco2_parity in place of parity, whose all-ones CONTROL write sets the
# threshold to 63 in this revision, and eco2_threshold in place of ring, whose
# commands it replays first, since a bench has at most twelve runs.

# The partition is unchanged in this revision, so its base views serve.
[vars]
bank_views = "build/fcp_bank/results/asap7/fcp_bank/eco"

# The netlist is the patched RTL synthesized with the top's settings, and the
# layout the routed top with the patch of make top-rev-eco REV=eco2.
[files]
synth = "build/visor_fcp/results/asap7/visor_fcp/eco2/1_2_yosys.v"
odb = "build/visor_fcp/results/asap7/visor_fcp/eco2/6_final.odb"
gds = "build/visor_fcp/results/asap7/visor_fcp/eco2/6_final.gds"

# FROZEN BASE
# The clock tree and every placed cell of the routed top stay. The patch adds
# its registers on existing clock leaves and removes the base cells that drive
# nothing after it, all listed with their reasons in
# build/visor_fcp/results/asap7/visor_fcp/eco2/changes.csv. The except list
# is written from that file by make top-rev-frozen-list REV=eco2.
[frozen]
start = "build/visor_fcp/results/asap7/visor_fcp/eco/6_final.odb"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_control.pin_threshold*", "u_order.u_pin_tracker.empty_entries*",
    "u_order.u_pin_tracker.enough_empty*", "u_order.u_window.head_pinned*",
    "u_order.u_window.stage_pinned*",
    "u_order.u_window.lookup_write_data[27]*",
    "u_ring.g_node[2].u_node.stored[8]*",
    "u_ring.g_node[2].u_node.stored[9]*",
    "u_ring.g_node[2].u_node.stored[10]*",
    "u_ring.g_node[2].u_node.stored[11]*",
    "u_ring.g_node[2].u_node.stored[12]*",
    "u_ring.g_node[2].u_node.stored[13]*", "_53815_", "_53816_", "_53819_",
    "_53820_", "_53823_", "_53824_", "_53827_", "_53828_", "_53831_",
    "_53832_", "_53835_", "_53836_", "_54203_", "_54439_", "_60078_",
    "place10240", "place9876", "place9957", "place9884", "place9734",
    "place9772", "place9735", "place9266", "_82396_", "_82397_", "_82401_",
    "_82402_", "_82406_", "_82407_", "_82410_", "_82411_", "_82414_",
    "_82415_", "_82418_", "_82419_", "_86834_", "_86835_", "_86848_",
    "_86849_", "u_order.u_window.u_lookup.u_regfile_17", "place9677",
    "place10274", "place10302", "place8842", "place8844", "place8847",
    "place8851", "place8858"]
reason = "a functional ECO on the routed top keeps its clock tree, placement, pins and outline, except the 22 new registers on existing clock leaves, the base cells that the patch replaces or leaves without a load, and the buffers that the stage moves next to their weak drivers"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/visor_fcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/visor_fcp_shift.sdc"]

# MACROS
[[macro]]
name = "fcp_bank"
lef = "$bank_views/fcp_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/fcp_bank_slow.lib", typical = "$bank_views/fcp_bank_typ.lib", fast = "$bank_views/fcp_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only in shift mode and are held in functional operation"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted at its pin and released through a two-flop synchroniser in each domain that it resets, rst_n in the core domain and in the ring side of the settings and status crossings, ring_rst_n in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.u_settings_source.request", "u_settings.u_settings_sink.acknowledge", "u_settings.u_status_source.request", "u_settings.u_status_sink.acknowledge", "u_settings.reload_request", "u_settings.reload_acknowledge"]
reason = "request and acknowledge of the four-phase settings, status and reload handshakes, each a level held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_settings.u_settings_source.data", "u_settings.u_status_source.data"]
reason = "the handshake source holds its word from the rise of request until acknowledge, and the sink loads it only on its synchronised request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops at the floorplan and stitches the top's chains on bits 15:0 after global placement, the partitions bring their own chains on bits 47:16, and the revision's new flops join the top's chains in the ECO"

# POWER
# The chip grid's M8 straps of each net run east to west over the die,
# 21.6 um apart from 10.8 um above the south edge, and join every M7 strap of
# their net that they cross. Those 576 crossings a net are the top's feed
# points, listed in signoff/visor_fcp.feeds.toml.
