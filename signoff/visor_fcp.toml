include = ["signoff/visor_fcp.limits.toml", "signoff/visor_fcp.feeds.toml"]
design = "design.json"

# The partition's views; a trial of the top may name an earlier stage's with -D bank_views=FOLDER.
[vars]
bank_views = "build/fcp_bank/results/asap7/fcp_bank/eco"

[files]
synth = "build/visor_fcp/results/asap7/visor_fcp/base/1_2_yosys.v"
odb = "build/visor_fcp/results/asap7/visor_fcp/eco/6_final.odb"
gds = "build/visor_fcp/results/asap7/visor_fcp/eco/6_final.gds"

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
reason = "the flow swaps flops for scan flops at the floorplan and stitches the top's chains on bits 15:0 after global placement, and the partitions bring their own chains on bits 47:16"

# POWER
# The chip grid's M8 straps of each net run east to west over the die,
# 21.6 um apart from 10.8 um above the south edge, and join every M7 strap of
# their net that they cross. Those 576 crossings a net are the top's feed
# points, listed in signoff/visor_fcp.feeds.toml.
