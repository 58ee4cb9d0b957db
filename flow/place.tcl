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
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 3_place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 2.0 -display_option {Layers/met1 false} -display_option {Layers/li1 false} \
    $report_dir/3_place.png

write_db $::env(OUT_DB)
