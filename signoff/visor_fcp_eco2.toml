include = ["signoff/visor_fcp.limits.toml", "signoff/visor_fcp.feeds.toml"]
design = "designs/visor_fcp_eco2.json"

# The RTL is the base RTL with eco/eco2/rtl.patch applied by make rev-rtl
# REV=eco2. The bench is the base bench with two cases from the eco2 model:
# eco2_parity in place of parity, whose all-ones CONTROL write sets the
# threshold to 63 in this revision, and eco2_threshold in place of ring, whose
# commands it replays first, since a bench has at most twelve runs.

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]
