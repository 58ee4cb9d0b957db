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

global_placement -timing_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

write_db $::env(OUT_DB)
