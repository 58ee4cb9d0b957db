# ============================================================================
# finish.tcl   filler cells, extracted timing and final views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement [concat $decap_masters $fill_masters]
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v

# Timing of these views is reported by the next stages (6_spef, 6_report),
# from an extraction of the written database at each corner. Run r05 read
# the timing here after an extraction in this session, and that reading was
# 2.15 ns more optimistic than the SPEF of the same routing.

save_image -resolution 2.0 -display_option {Layers/li1 false} $report_dir/6_final.png
