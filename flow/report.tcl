# ============================================================================
# report.tcl   timing and area summary of a stage
# ============================================================================

proc write_timing_reports {stage} {
    set report_dir $::env(REPORT_DIR)
    set block [ord::get_db_block]

    set timing_report $report_dir/${stage}_timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded > $timing_report
    report_checks -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded >> $timing_report

    set summary [open $report_dir/${stage}_summary.rpt w]
    foreach clock [get_clocks *] {
        set name [get_property $clock full_name]
        set setup_paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -to [get_clocks $name]]
        set wns inf
        set tns 0.0
        foreach path $setup_paths {
            set slack [get_property $path slack]
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
            }
        }
        set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -to [get_clocks $name]]
        set hold_wns inf
        set hold_tns 0.0
        foreach path $hold_paths {
            set slack [get_property $path slack]
            set hold_wns [expr {min($hold_wns, $slack)}]
            if {$slack < 0} {
                set hold_tns [expr {$hold_tns + $slack}]
            }
        }
        set wns [expr {[llength $setup_paths] ? [format %.3f $wns] : "none"}]
        set hold_wns [expr {[llength $hold_paths] ? [format %.3f $hold_wns] : "none"}]
        puts $summary [format "%-10s setup wns %8s  tns %10.3f  endpoints %6d  hold wns %s  tns %.3f" \
            $name $wns $tns [llength $setup_paths] $hold_wns $hold_tns]
    }

    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Fill is of class CORE SPACER; the flow's merged LEF gives the
        # decap cells class CORE, so they go by name.
        if {[$master getType] in {CORE_SPACER} || [string match *__decap_* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts $summary [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $cell_area / $core_area}]]
    puts $summary "instances [llength [$block getInsts]]"
    close $summary
    puts [exec cat $report_dir/${stage}_summary.rpt]

    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
