source $::env(TOP_FLOW)/query.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows of the spine and the channel. M7 straps
# cross the whole die and are the top's supply pins, where the chip grid above
# feeds it. M5 and M6 straps stand at the partitions' 5.4 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary

# SPINE STRAPS
# The spine draws more than twice the partitions' current density, so it gets
# a second set of M5 straps halfway between the first, which halves the rail
# between two via stacks (10.1 mV against 15.3 mV of drop in the flow's own
# analysis of a trial placement). The channel keeps the 5.4 um pitch. With
# 2.7 um there too, the via stacks took so many M4 tracks at the channel's
# mouth beside the eastern partitions' corner pins that the global route of
# run 9 kept 56 gcells of overflow.
set west_edge [[[dict get [partitions] 0] getBBox] xMax]
set east_edge [[[dict get [partitions] 1] getBBox] xMin]
set first [expr {int(ceil(([microns $west_edge] + 1.0 - 3.0) / 5.4))}]
set last [expr {int(floor(([microns $east_edge] - 1.0 - 3.0 - 0.312) / 5.4))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {3.0 + 5.4 * $first}] \
    -number_of_straps [expr {$last - $first + 1}] -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock vias between M6 and M7 straps stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# PARTITION GRID
# Each partition brings its M6 straps out as supply pins. The top's M7 straps
# cross them and take the partition's current down.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fcp_bank -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# MEMORY GRID
# The window memories bring VDD and VSS on M4 across their width. The core's
# M5 straps that cross them take the current down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
