# ============================================================================
# taps.tcl   row cutting and well taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

# Rows narrower than the tap reach beside a macro would hold cells with no
# tap in range, so they are removed together with the rows under the halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(OUT_DB)
