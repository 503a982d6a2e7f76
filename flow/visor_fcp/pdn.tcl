# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows of the spine and the channel. M7 straps
# cross the whole die and are the top's supply pins, where the chip grid above
# feeds it. M5 and M6 straps stand at a 5.4 um pitch, where the partitions
# have M5 at 2.7 um. Runs 9 and 10 set the spine's M5 straps at 2.7 um for
# less drop, and their via stacks took so many horizontal tracks that the
# global route overflowed where the channel meets the spine beside the
# eastern partitions' corner pins (56 gcells in run 9, 248 after ten
# iterations in run 10).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary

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
