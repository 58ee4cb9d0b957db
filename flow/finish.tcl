# ============================================================================
# finish.tcl   filler cells, extracted timing and final views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 6_final
report_clock_skew

save_image -resolution 2.0 -display_option {Layers/li1 false} $report_dir/6_final.png
