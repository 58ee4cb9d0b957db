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

# Signals route on met1 to met4, round the clock trunks, which were routed
# before them (route_trunks.tcl) and stay as they are (trunk_wires.tcl).
source [file join [file dirname [info script]] trunk_wires.tcl]
set trunks [trunk_wire_nets]
set_trunk_wire_type $trunks FIXED
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $report_dir/5_2_route_drc.rpt
set_trunk_wire_type $trunks ROUTED

# Antenna repair is a stage of its own (antenna.tcl), so that this database,
# which takes over an hour, is kept whatever the repair does.
check_antennas -report_file $report_dir/5_2_antenna.rpt

write_db $::env(OUT_DB)
