# ============================================================================
# antenna.tcl   antenna diodes on the routed database, and rerouting
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set_thread_count $route_thread_count

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The router takes its layer range from the block, as in detailed routing.
set_routing_layers -signal $signal_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

# Diodes go in after detailed routing, and the router then mends the nets
# that they touch. Repair after global routing left overflow in the macro
# channels, and the incremental global reroute that follows diode insertion
# did not end (runs r05 and r06). In run r06 a first round after detailed
# routing (429 nets, 2,288 diodes) left the router at about 2,300 violations
# after nine iterations; it was stopped.
set round 0
while {[check_antennas -report_file $report_dir/5_2_antenna_$round.rpt] && $round < $antenna_iterations} {
    incr round
    repair_antennas -ratio_margin $antenna_margin
    check_placement -verbose
    detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
        -output_drc $report_dir/5_2_antenna_drc_$round.rpt
}
check_antennas -report_file $report_dir/5_2_antenna_final.rpt

write_db $::env(OUT_DB)
