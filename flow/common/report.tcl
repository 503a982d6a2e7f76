source $::env(BANK_COMMON)/query.tcl

proc sta_text {command} {
    sta::redirect_string_begin
    uplevel #0 $command
    return [sta::redirect_string_end]
}

# Cells, flops and threshold voltages, with utilization over the core
proc design_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flops 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            incr flops
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [dict create \
        core_area_um2 [format %.0f $core_area] \
        cells $cells \
        flops $flops \
        cell_area_um2 [format %.0f $cell_area] \
        macro_area_um2 [format %.0f $macro_area] \
        utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]]
}

# Figures, slack by corner and the worst paths of a stage, in the log and in
# REPORTS_DIR/bank_STAGE.rpt
proc report_stage {stage} {
    set text "STAGE $stage\n"
    dict for {key value} [design_figures] {
        append text [format "%-16s %s\n" $key $value]
    }

    foreach corner $::env(CORNERS) {
        append text "CORNER $corner\n"
        append text [sta_text "report_checks -path_delay max -scenes $corner -format slack_only -digits 1"]
        append text [sta_text "report_checks -path_delay min -scenes $corner -format slack_only -digits 1"]
    }
    append text [sta_text {report_tns -digits 1}]
    append text [sta_text {report_checks -path_delay max -scenes slow -group_path_count 5 -format end}]
    append text [sta_text {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1}]

    set file [open $::env(REPORTS_DIR)/bank_$stage.rpt w]
    puts $file $text
    close $file
    puts $text
}
