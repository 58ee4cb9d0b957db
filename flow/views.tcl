# ============================================================================
# views.tcl   hand-off views of the final database at one corner
# ============================================================================

# One corner per session: with several corners loaded, a timing model written
# for the fast corner takes the slow corner's delays, which hides hold misses
# at the chip level. The session therefore defines its one corner itself
# instead of sourcing load.tcl. The abstract LEF is written by the slow-corner
# session only.

source [file join [file dirname [info script]] config stk.tcl]
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
    error "VIEW_CORNER is $corner, expected slow or fast"
}
set corner_name [set ${corner}_corner]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__${corner_name}.lib
read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${sram_master}_${corner}.lib

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(IN_SPEF)
report_parasitic_annotation

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The model is written from the functional constraints.
write_timing_model -library_name stk_${corner_name} -cell_name stk $view_dir/stk_${corner_name}.lib

# The functional constraints are written out resolved (port budgets with
# their reference pins, derates and exceptions), so that they stand without
# the procedures that the mode files source.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/stk.lef
    write_sdc -no_timestamp $view_dir/stk.sdc
}
