set corner $::env(PATHS_CORNER)
set results $::env(PATHS_RESULTS)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
if {$corner eq "slow"} {
    set process SS
    set check max
} else {
    set process FF
    set check min
}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $library/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
read_liberty $library/fakeram_256x128.lib

# NETLIST AND EXTRACTION
# The flow writes one extraction, which serves both corners here.
read_verilog $results/6_final.v
link_design fcp_bank
read_spef $results/6_final.spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/fcp_bank.sdc

# REPORT
set report $::env(PATHS_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay $check -group_path_count 10 -format end > $report
report_worst_slack -$check -digits 1 >> $report
report_tns -digits 1 >> $report
puts "paths $corner: $results worst $check slack [sta::format_time [sta::worst_slack_cmd $check] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd $check] 1] ps, report $report"
