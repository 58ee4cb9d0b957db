# ============================================================================
# place.tcl   repair, detailed placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
# The functional SDC sources the derate script itself.
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# CI places without timing-driven iterations, and repair_design on nets that
# no one has buffered yet takes longer than CI's budget; CI judges only
# constraints and legality
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    repair_design
}
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

# conb_1 beside some cells breaks npc.2, so it gets a site of space each side.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $report_dir/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded > $timing_report
report_checks -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded >> $timing_report

set summary [open $report_dir/3_place_summary.rpt w]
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
    set hold_paths [find_timing_paths -path_delay min -corner fast -group_path_count 1 -to [get_clocks $name]]
    set hold_wns [expr {[llength $hold_paths] ? [format %.3f [get_property [lindex $hold_paths 0] slack]] : "none"}]
    set wns [expr {[llength $setup_paths] ? [format %.3f $wns] : "none"}]
    puts $summary [format "%-10s setup wns %8s  tns %10.3f  endpoints %6d  hold wns %s" \
        $name $wns $tns [llength $setup_paths] $hold_wns]
}
set core_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts $summary [format "utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $cell_area / $core_area}]]
puts $summary "instances [llength [$block getInsts]]"
close $summary
puts [exec cat $report_dir/3_place_summary.rpt]

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 2.0 -display_option {Layers/met1 false} -display_option {Layers/li1 false} \
    $report_dir/3_place.png

write_db $::env(OUT_DB)
