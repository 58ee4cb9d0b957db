# ============================================================================
# detail_route.tcl   detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# met5 is open to the router for the clock trunks alone, since their guides
# are the only ones that reach it.
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
detailed_route -bottom_routing_layer $signal_min_layer -top_routing_layer $clock_max_layer \
    -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $report_dir/5_2_route_drc.rpt

check_antennas -report_file $report_dir/5_2_antenna.rpt

write_db $::env(OUT_DB)
