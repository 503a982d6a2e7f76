include = "signoff/visor_fcp.limits.toml"
design = "design.json"

# The partition's views; a trial of the top may name an earlier stage's with -D bank_views=FOLDER.
[vars]
bank_views = "build/fcp_bank/results/asap7/fcp_bank/eco"

[files]
synth = "build/visor_fcp/results/asap7/visor_fcp/base/1_2_yosys.v"
odb = "build/visor_fcp/results/asap7/visor_fcp/base/6_final.odb"
gds = "build/visor_fcp/results/asap7/visor_fcp/base/6_final.gds"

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
reason = "each domain's reset is asserted at its pin and released through its own two-flop synchroniser"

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
# The chip grid above feeds the top on M7. Its straps cross every fourth M7
# strap of each net at 43.2 um in both directions, so the feed points are
# those crossings: VSS straps at x = 2.0 + 10.8 k um and VDD straps at
# x = 3.088 + 10.8 k um for k = 2, 6, ... 46, at y = 21.6 + 43.2 j um for
# j = 0 to 5.
[power]
sources.VDD = [
    ["M7", 24.688, 21.6], ["M7", 67.888, 21.6], ["M7", 111.088, 21.6], ["M7", 154.288, 21.6], ["M7", 197.488, 21.6], ["M7", 240.688, 21.6], ["M7", 283.888, 21.6], ["M7", 327.088, 21.6], ["M7", 370.288, 21.6], ["M7", 413.488, 21.6], ["M7", 456.688, 21.6], ["M7", 499.888, 21.6],
    ["M7", 24.688, 64.8], ["M7", 67.888, 64.8], ["M7", 111.088, 64.8], ["M7", 154.288, 64.8], ["M7", 197.488, 64.8], ["M7", 240.688, 64.8], ["M7", 283.888, 64.8], ["M7", 327.088, 64.8], ["M7", 370.288, 64.8], ["M7", 413.488, 64.8], ["M7", 456.688, 64.8], ["M7", 499.888, 64.8],
    ["M7", 24.688, 108.0], ["M7", 67.888, 108.0], ["M7", 111.088, 108.0], ["M7", 154.288, 108.0], ["M7", 197.488, 108.0], ["M7", 240.688, 108.0], ["M7", 283.888, 108.0], ["M7", 327.088, 108.0], ["M7", 370.288, 108.0], ["M7", 413.488, 108.0], ["M7", 456.688, 108.0], ["M7", 499.888, 108.0],
    ["M7", 24.688, 151.2], ["M7", 67.888, 151.2], ["M7", 111.088, 151.2], ["M7", 154.288, 151.2], ["M7", 197.488, 151.2], ["M7", 240.688, 151.2], ["M7", 283.888, 151.2], ["M7", 327.088, 151.2], ["M7", 370.288, 151.2], ["M7", 413.488, 151.2], ["M7", 456.688, 151.2], ["M7", 499.888, 151.2],
    ["M7", 24.688, 194.4], ["M7", 67.888, 194.4], ["M7", 111.088, 194.4], ["M7", 154.288, 194.4], ["M7", 197.488, 194.4], ["M7", 240.688, 194.4], ["M7", 283.888, 194.4], ["M7", 327.088, 194.4], ["M7", 370.288, 194.4], ["M7", 413.488, 194.4], ["M7", 456.688, 194.4], ["M7", 499.888, 194.4],
    ["M7", 24.688, 237.6], ["M7", 67.888, 237.6], ["M7", 111.088, 237.6], ["M7", 154.288, 237.6], ["M7", 197.488, 237.6], ["M7", 240.688, 237.6], ["M7", 283.888, 237.6], ["M7", 327.088, 237.6], ["M7", 370.288, 237.6], ["M7", 413.488, 237.6], ["M7", 456.688, 237.6], ["M7", 499.888, 237.6]
]
sources.VSS = [
    ["M7", 23.6, 21.6], ["M7", 66.8, 21.6], ["M7", 110.0, 21.6], ["M7", 153.2, 21.6], ["M7", 196.4, 21.6], ["M7", 239.6, 21.6], ["M7", 282.8, 21.6], ["M7", 326.0, 21.6], ["M7", 369.2, 21.6], ["M7", 412.4, 21.6], ["M7", 455.6, 21.6], ["M7", 498.8, 21.6],
    ["M7", 23.6, 64.8], ["M7", 66.8, 64.8], ["M7", 110.0, 64.8], ["M7", 153.2, 64.8], ["M7", 196.4, 64.8], ["M7", 239.6, 64.8], ["M7", 282.8, 64.8], ["M7", 326.0, 64.8], ["M7", 369.2, 64.8], ["M7", 412.4, 64.8], ["M7", 455.6, 64.8], ["M7", 498.8, 64.8],
    ["M7", 23.6, 108.0], ["M7", 66.8, 108.0], ["M7", 110.0, 108.0], ["M7", 153.2, 108.0], ["M7", 196.4, 108.0], ["M7", 239.6, 108.0], ["M7", 282.8, 108.0], ["M7", 326.0, 108.0], ["M7", 369.2, 108.0], ["M7", 412.4, 108.0], ["M7", 455.6, 108.0], ["M7", 498.8, 108.0],
    ["M7", 23.6, 151.2], ["M7", 66.8, 151.2], ["M7", 110.0, 151.2], ["M7", 153.2, 151.2], ["M7", 196.4, 151.2], ["M7", 239.6, 151.2], ["M7", 282.8, 151.2], ["M7", 326.0, 151.2], ["M7", 369.2, 151.2], ["M7", 412.4, 151.2], ["M7", 455.6, 151.2], ["M7", 498.8, 151.2],
    ["M7", 23.6, 194.4], ["M7", 66.8, 194.4], ["M7", 110.0, 194.4], ["M7", 153.2, 194.4], ["M7", 196.4, 194.4], ["M7", 239.6, 194.4], ["M7", 282.8, 194.4], ["M7", 326.0, 194.4], ["M7", 369.2, 194.4], ["M7", 412.4, 194.4], ["M7", 455.6, 194.4], ["M7", 498.8, 194.4],
    ["M7", 23.6, 237.6], ["M7", 66.8, 237.6], ["M7", 110.0, 237.6], ["M7", 153.2, 237.6], ["M7", 196.4, 237.6], ["M7", 239.6, 237.6], ["M7", 282.8, 237.6], ["M7", 326.0, 237.6], ["M7", 369.2, 237.6], ["M7", 412.4, 237.6], ["M7", 455.6, 237.6], ["M7", 498.8, 237.6]
]
