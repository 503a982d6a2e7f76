include = ["signoff/visor_fcp.limits.toml", "signoff/visor_fcp.feeds.toml"]
design = "designs/visor_fcp_eco1.json"

# The RTL is the base RTL with eco/eco1/rtl.patch applied by make rev-rtl
# REV=eco1. The bench is the base bench, with the eco1_aging case in place of
# update_split, whose phases it replays first, since a bench has at most
# twelve runs.

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]
