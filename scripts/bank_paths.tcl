set corner $::env(PATHS_CORNER)
set bank_out $::env(BANK_OUT)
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
read_verilog $bank_out/layout/final.v
link_design fcp_bank
set spef [glob $bank_out/parasitics/*$process*.spef]
if {[llength $spef] != 1} {
    error "bank_paths: expected one $process extraction, found $spef"
}
read_spef $spef

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/fcp_bank.sdc

# REPORT
set report $::env(PATHS_REPORTS)/bank_paths_$corner.rpt
file mkdir [file dirname $report]
report_checks -path_delay $check -group_path_count 10 -format end > $report
report_worst_slack -$check -digits 1 >> $report
report_tns -digits 1 >> $report
puts "bank paths $corner: worst $check slack [sta::format_time [sta::worst_slack_cmd $check] 1] ps, report $report"
