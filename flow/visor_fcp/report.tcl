source $::env(TOP_FLOW)/query.tcl

proc sta_text {command} {
    sta::redirect_string_begin
    uplevel #0 $command
    return [sta::redirect_string_end]
}

# Figures of the top alone. Utilization is the top's cells and memories over
# the core less the partitions' footprints.
proc top_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

    set cells 0
    set cell_area 0.0
    set memory_area 0.0
    set partition_area 0.0
    set flops 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set name [$master getName]
        if {$name eq "fcp_bank"} {
            set partition_area [expr {$partition_area + $area}]
            continue
        }
        if {[$master isBlock]} {
            set memory_area [expr {$memory_area + $area}]
            continue
        }
        if {[string match FILL* $name] || [string match DECAP* $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
            incr flops
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set region [expr {$core_area - $partition_area}]
    return [dict create \
        core_area_um2 [format %.0f $core_area] \
        top_region_um2 [format %.0f $region] \
        cells $cells \
        flops $flops \
        cell_area_um2 [format %.0f $cell_area] \
        memory_area_um2 [format %.0f $memory_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $memory_area) / $region}]] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
}

# Figures, slack by corner and the worst paths of a stage, in the log and in
# REPORTS_DIR/top_STAGE.rpt
proc report_stage {stage} {
    set text "STAGE $stage\n"
    dict for {key value} [top_figures] {
        append text [format "%-16s %s\n" $key $value]
    }
    foreach scene [sta::scenes] {
        append text [format "%-16s %s\n" "setup_wns_$scene" [sta::format_time [sta::worst_slack_scene $scene max] 1]]
        append text [format "%-16s %s\n" "hold_wns_$scene" [sta::format_time [sta::worst_slack_scene $scene min] 1]]
    }
    append text [sta_text {report_tns -digits 1}]
    append text [sta_text {report_checks -path_delay max -scenes slow -group_path_count 10 -format end}]
    append text [sta_text {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1}]
    append text [sta_text {report_checks -path_delay min -scenes fast -group_path_count 5 -format end}]

    set file [open $::env(REPORTS_DIR)/top_$stage.rpt w]
    puts $file $text
    close $file
    puts $text
}
