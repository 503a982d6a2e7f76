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
except = [
    "u_control.pin_threshold[0]*",
    "u_control.pin_threshold[1]*",
    "u_control.pin_threshold[2]*",
    "u_control.pin_threshold[3]*",
    "u_control.pin_threshold[4]*",
    "u_control.pin_threshold[5]*",
    "u_order.u_pin_tracker.empty_entries[0]*",
    "u_order.u_pin_tracker.empty_entries[1]*",
    "u_order.u_pin_tracker.empty_entries[2]*",
    "u_order.u_pin_tracker.empty_entries[3]*",
    "u_order.u_pin_tracker.empty_entries[4]*",
    "u_order.u_pin_tracker.empty_entries[5]*",
    "u_order.u_pin_tracker.enough_empty*",
    "u_order.u_window.head_pinned*",
    "u_order.u_window.lookup_write_data[27]*",
    "u_order.u_window.stage_pinned*",
    "u_ring.g_node[2].u_node.stored[10]*",
    "u_ring.g_node[2].u_node.stored[11]*",
    "u_ring.g_node[2].u_node.stored[12]*",
    "u_ring.g_node[2].u_node.stored[13]*",
    "u_ring.g_node[2].u_node.stored[8]*",
    "u_ring.g_node[2].u_node.stored[9]*",
    "_56288_",
    "_56556_",
    "_78577_",
    "_78578_",
    "_78581_",
    "_78582_",
    "_78585_",
    "_78586_",
    "_78589_",
    "_78590_",
    "_78593_",
    "_78594_",
    "_78597_",
    "_78598_",
    "_82303_",
    "_82304_",
    "_82308_",
    "_82309_",
    "_82313_",
    "_82314_",
    "_82317_",
    "_82318_",
    "_82321_",
    "_82322_",
    "_82325_",
    "_82326_",
    "_85630_",
    "_85631_",
    "place10121",
    "place8582",
    "place8596",
    "place9272",
    "place9273",
    "place9275",
    "place9276",
    "place9585",
    "place9586",
    "place9587",
    "place9590",
    "place9591",
    "place9828",
    "place9982",
    "rebuffer13895",
    "u_order.u_window.u_lookup.u_regfile_17",
]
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
