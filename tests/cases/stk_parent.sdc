# ============================================================================
# stk_parent.sdc   functional constraints of the stk parent design
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name stk_clk -period 12.500 [get_ports stk_clk]
create_clock -name ras_clk -period 13.468 [get_ports ras_clk]

set_clock_uncertainty -setup 0.375 [get_clocks stk_clk]
set_clock_uncertainty -setup 0.404 [get_clocks ras_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {stk_clk ras_clk}]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {in_ready scan_out*}]
set_load 0.020 [get_ports {out_valid out_data*}]

source [file join [file dirname [info script]] .. .. constraints derate.tcl]

# The block's timing views already carry these derates
set_timing_derate -cell_delay -early 1.0 [get_cells u_stk]
set_timing_derate -cell_delay -late  1.0 [get_cells u_stk]

# ----------------------------------------------------------------------------
# stk_clk interface
# ----------------------------------------------------------------------------

# The budgets count from the mean clock arrival at the block's port
# registers: the block's clock pin plus its insertion delay to the reference
# register (::insertion, early and late, from the flat timing).
set stk_pin [get_pins u_stk/stk_clk]

set_input_delay  -clock stk_clk -reference_pin $stk_pin -max [expr {5.0 + $::insertion(stk_clk,late)}] [get_ports {in_valid in_data*}]
set_input_delay  -clock stk_clk -reference_pin $stk_pin -min [expr {0.0 + $::insertion(stk_clk,early)}] [get_ports {in_valid in_data*}]
set_output_delay -clock stk_clk -reference_pin $stk_pin -max [expr {6.0 - $::insertion(stk_clk,late)}] [get_ports in_ready]
set_output_delay -clock stk_clk -reference_pin $stk_pin -min [expr {0.0 - $::insertion(stk_clk,early)}] [get_ports in_ready]

set_input_delay  -clock stk_clk -reference_pin $stk_pin -max [expr {5.0 + $::insertion(stk_clk,late)}] [get_ports scan_in*]
set_input_delay  -clock stk_clk -reference_pin $stk_pin -min [expr {0.0 + $::insertion(stk_clk,early)}] [get_ports scan_in*]
set_output_delay -clock stk_clk -reference_pin $stk_pin -max [expr {6.0 - $::insertion(stk_clk,late)}] [get_ports scan_out*]
set_output_delay -clock stk_clk -reference_pin $stk_pin -min [expr {0.0 - $::insertion(stk_clk,early)}] [get_ports scan_out*]

# ----------------------------------------------------------------------------
# ras_clk interface
# ----------------------------------------------------------------------------

set ras_pin [get_pins u_stk/ras_clk]

set_input_delay  -clock ras_clk -reference_pin $ras_pin -max [expr {5.0 + $::insertion(ras_clk,late)}] [get_ports out_ready]
set_input_delay  -clock ras_clk -reference_pin $ras_pin -min [expr {0.0 + $::insertion(ras_clk,early)}] [get_ports out_ready]
set_output_delay -clock ras_clk -reference_pin $ras_pin -max [expr {6.0 - $::insertion(ras_clk,late)}] [get_ports {out_valid out_data*}]
set_output_delay -clock ras_clk -reference_pin $ras_pin -min [expr {0.0 - $::insertion(ras_clk,early)}] [get_ports {out_valid out_data*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# As inside the block: a release reaches its synchronizer within 12.5 ns of
# the pin, and hold is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {stk_rst_n ras_rst_n}]
set_false_path -hold -from [get_ports {stk_rst_n ras_rst_n}]
