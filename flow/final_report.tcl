# ============================================================================
# final_report.tcl   extracted timing of the final database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Each corner reads its own extraction (extract.tcl).
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF_FAST)
report_parasitic_annotation

source [file join [file dirname [info script]] report.tcl]
write_timing_reports 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
