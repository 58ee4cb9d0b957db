# ============================================================================
# shift_hold.tcl   hold and removal repair in scan shift mode after the trees
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# In shift mode the ras_clk domain runs on the test clock through the clock
# mux and the ras_clk tree, so its flops are clocked later than the mean
# arrival of the test clock, which the tester's port budgets follow. Run
# r07's sign-off read shift removal -2.204 ns (ras_rst_n to
# u_ras_reset_sync.stage2 RESET_B) and shift hold -0.416 ns (ras_rst_n to
# u_async_fifo.u_ras_reset_sync.stage1 D), which the other stages do not
# see, since they time the flow's constraints (functional mode, scan_en
# free). This session times the shift constraints alone and repairs hold,
# which includes removal; a trial on run r07's clock-tree database put in
# 22 buffers, from -2.430 ns to +0.100 ns on the placement estimate. Reading
# the shift constraints after the functional ones in one session is refused
# by the port budget procedures, hence a session of its own.
read_db $::env(IN_DB)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer met4
source [file join [file dirname [info script]] channels.tcl]

set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

# Hold margin in shift mode, in ns. A first run at 0.20 ns (run r08) put in
# 1,574 buffers for 1,641 endpoints, most of them left between 0.10 and
# 0.20 ns by the functional repair, whose margin is 0.10 ns. On run r07's
# trees the placement estimate of the reset synchronizers' removal was
# within 0.11 ns of the extracted figure (-2.43 against -2.32 ns). (Set here
# rather than in the settings file, which every stage depends on.)
set shift_hold_margin 0.10

estimate_parasitics -placement
puts "shift: before"
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end -digits 3

repair_timing -hold -hold_margin $shift_hold_margin
legalize_clear_of_columns $column_clearance
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "shift: after"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 3 -format end -digits 3

write_db $::env(OUT_DB)
