# ============================================================================
# global_place.tcl   timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

# CI checks constraints and legality only, so it may skip the timing-driven
# iterations, which take most of this stage's half hour
set timing_driven_args {-timing_driven}
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
    set timing_driven_args {}
}

global_placement {*}$timing_driven_args -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

write_db $::env(OUT_DB)
