# ============================================================================
# views_sdc.tcl   constraints of one mode, written out resolved
# ============================================================================

source [file join [file dirname [info script]] config stk.tcl]
source [file join [file dirname [info script]] view_edits.tcl]
if {[info exists ::env(THREADS)]} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count

set typ_corner tt_025C_1v80
set mode       $::env(VIEW_MODE)
set view_dir   $::env(VIEW_DIR)
set database   $::env(IN_DB)
file mkdir $view_dir

# All three corners with their own extraction, so that each port budget's
# reference register is the one nearest the mean clock arrival at every
# corner (at_mean_arrival)
set sram_libs [dict create \
    slow $::env(SRAM_LIB_DIR)/${sram_master}_slow.lib \
    typ  $::env(SRAM_TYP_LIB) \
    fast $::env(SRAM_LIB_DIR)/${sram_master}_fast.lib]
set spefs [dict create slow $::env(IN_SPEF) typ $::env(IN_SPEF_TYP) fast $::env(IN_SPEF_FAST)]

define_corners slow typ fast
foreach corner {slow typ fast} {
    set corner_name [set ${corner}_corner]
    read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib
    read_liberty -corner $corner [dict get $sram_libs $corner]
}

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}
report_parasitic_annotation

set raw $view_dir/stk_$mode.raw.sdc
write_sdc -no_timestamp $raw
prepend_header $raw $view_dir/stk_$mode.sdc "#" [list \
    "stk_$mode.sdc   [dict get {func functional shift "scan shift"} $mode] mode constraints of stk ([file tail $::env(SDC)]), resolved" \
    {*}[view_origin flow/views_sdc.tcl $database] \
    "Port budgets name the register nearest the mean clock arrival at every" \
    "corner, timed with [file tail $::env(IN_SPEF)], [file tail $::env(IN_SPEF_TYP)] and [file tail $::env(IN_SPEF_FAST)]."]
file delete $raw
