# ============================================================================
# stk_shift.sdc   scan test mode constraints for stk
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name test_clk -period 50.000 [get_ports stk_clk]

set_clock_uncertainty -setup 1.500 [get_clocks test_clk]
set_clock_uncertainty -hold  0.050 [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode selects stk_clk at the clock mux, so the ras_clk domain runs on
# the test clock and the reset pins reach the flops past the synchronizers.
# scan_en stays free, so that shift paths and the functional paths of a
# capture cycle, across both clock trees, are timed on the test clock.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {in_ready scan_out*}]
set_load 0.020 [get_ports {out_valid out_data*}]

set_max_transition 0.75 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

source [file join [file dirname [info script]] derate.tcl]

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------

# Every pin but the clocks and test_mode is driven and strobed by the tester
# at 40% of the test period.
set test_outside [at_mean_arrival test_clk]

set_input_delay  {*}$test_outside -max 20.0 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$test_outside -min  0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$test_outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$test_outside -min  0.0 [get_ports scan_out*]

set_input_delay  {*}$test_outside -max 20.0 [get_ports {stk_rst_n ras_rst_n}]
set_input_delay  {*}$test_outside -min  0.0 [get_ports {stk_rst_n ras_rst_n}]

set_input_delay  {*}$test_outside -max 20.0 [get_ports {in_valid in_data* out_ready}]
set_input_delay  {*}$test_outside -min  0.0 [get_ports {in_valid in_data* out_ready}]
set_output_delay {*}$test_outside -max 20.0 [get_ports {in_ready out_valid out_data*}]
set_output_delay {*}$test_outside -min  0.0 [get_ports {in_ready out_valid out_data*}]
