# ============================================================================
# global_route.tcl   global routing, antenna repair and routed estimate
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer met4

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Trunk nets keep to the clock layers (met4 and met5); leaf nets and signals
# stay on met1 to met4.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

# The router drops the trunk rule net by net where it overflows, and runs its
# congestion iterations again after each drop, so the iterations are few.
# Overflow left after them is reported and left to detailed routing.
global_route -congestion_iterations 5 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The trunk rule is taken off while the diodes' nets are rerouted and put back
# after. With it on, every overflow left near a trunk starts the congestion
# iterations again. Without -allow_congestion the incremental reroute after
# the diodes did not end within half an hour (runs r05 and r06), since it
# works on the overflow left at the SRAM faces; with it, three rounds (2,157
# diodes) left 5 nets over the ratio, in ten minutes on four threads (a trial
# on run r06's clock-tree database). Repair after detailed routing (antenna.tcl)
# takes what the router leaves.
set block [ord::get_db_block]
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend trunk_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
if {$grt_antenna_iterations > 0} {
    repair_antennas -iterations $grt_antenna_iterations -ratio_margin $antenna_margin -allow_congestion
}
foreach entry $trunk_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Routed estimate
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 5_1_grt

write_db $::env(OUT_DB)
