# ============================================================================
# load.tcl   settings, corners and libraries for every stage
# ============================================================================

source [file join [file dirname [info script]] config stk.tcl]
set_thread_count $thread_count

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lef     $::env(SRAM_LIB_DIR)/${sram_master}.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM has a typical view only. Each corner reads its own renamed copy,
# because the same library name can be loaded once per session.
define_corners slow fast
read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__${slow_corner}.lib
read_liberty -corner slow $::env(SRAM_LIB_DIR)/${sram_master}_slow.lib
read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__${fast_corner}.lib
read_liberty -corner fast $::env(SRAM_LIB_DIR)/${sram_master}_fast.lib

# ----------------------------------------------------------------------------
# Cells that repair may not use
# ----------------------------------------------------------------------------

# The probe cells carry metal shapes on every layer, and the lpflow cells are
# for separate supply domains, so repair and the tree builder keep to the rest
# (run r06's first repair put in 58 probe cells, some on the stk_clk root).
# The command needs a linked design, so the stages that repair call this
# after reading theirs.
proc apply_dont_use {} {
    set_dont_use $::dont_use_cells
}
