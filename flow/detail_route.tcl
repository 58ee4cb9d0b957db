# ============================================================================
# detail_route.tcl   detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set_thread_count $route_thread_count

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router takes its layer range from the block and stops on a guide
# outside it, so the range reaches met5. Only the clock trunks have guides
# there.
set_routing_layers -signal $signal_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $report_dir/5_2_route_drc.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in after detailed routing, and the router then mends the nets
# that they touch. Repair after global routing left overflow in the macro
# channels, and the incremental global reroute that follows diode insertion
# did not end (runs r05 and r06: stopped after 10 to 30 minutes).
set round 0
while {[check_antennas -report_file $report_dir/5_2_antenna_$round.rpt] && $round < $antenna_iterations} {
    incr round
    repair_antennas -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
        -output_drc $report_dir/5_2_route_drc_$round.rpt
}
check_antennas -report_file $report_dir/5_2_antenna.rpt

write_db $::env(OUT_DB)
