# ============================================================================
# stk_func.sdc   functional mode constraints for stk
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name stk_clk -period 12.500 [get_ports stk_clk]
create_clock -name ras_clk -period 13.468 [get_ports ras_clk]

set_clock_uncertainty -setup 0.375 [get_clocks stk_clk]
set_clock_uncertainty -setup 0.404 [get_clocks ras_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {stk_clk ras_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds test_mode low, so the ras_clk domain runs on ras_clk
# and every reset synchronizer is in the path.
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan_en low, so the clock gates follow their enables
# and every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

set_load 0.010 [get_ports {in_ready scan_out*}]
set_load 0.020 [get_ports {out_valid out_data*}]

# OpenSTA takes no slew limit on a pin. The SRAM address and mask inputs,
# whose Liberty asks for 0.04 ns, are therefore listed as macro pins in the
# sign-off configuration, which holds them to the design limit below.
set_max_transition 0.75 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

source [file join [file dirname [info script]] derate.tcl]

# ----------------------------------------------------------------------------
# stk_clk interface
# ----------------------------------------------------------------------------

set stk_outside [at_mean_arrival stk_clk]

set_input_delay  {*}$stk_outside -max 5.0 [get_ports {in_valid in_data*}]
set_input_delay  {*}$stk_outside -min 0.0 [get_ports {in_valid in_data*}]
set_output_delay {*}$stk_outside -max 6.0 [get_ports in_ready]
set_output_delay {*}$stk_outside -min 0.0 [get_ports in_ready]

set_input_delay  {*}$stk_outside -max 5.0 [get_ports scan_in*]
set_input_delay  {*}$stk_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$stk_outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$stk_outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# ras_clk interface
# ----------------------------------------------------------------------------

set ras_outside [at_mean_arrival ras_clk]

set_input_delay  {*}$ras_outside -max 5.0 [get_ports out_ready]
set_input_delay  {*}$ras_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$ras_outside -max 6.0 [get_ports {out_valid out_data*}]
set_output_delay {*}$ras_outside -min 0.0 [get_ports {out_valid out_data*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset pins have no clock and reach only the reset synchronizers. Their
# delay is bounded to 12.5 ns, one period of the faster clock, so that a
# release reaches its synchronizer within a cycle of the pin. Hold is not
# checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {stk_rst_n ras_rst_n}]
set_false_path -hold -from [get_ports {stk_rst_n ras_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between stk_clk and ras_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing ends on a synchronizer or on
# FIFO words selected by one, so it is bounded to 12.5 ns, one period of the
# faster clock, which keeps the bits of a Gray pointer no more than one
# source period apart. Hold is not checked.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks stk_clk] -to [get_clocks ras_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ras_clk] -to [get_clocks stk_clk]
set_false_path -hold -from [get_clocks stk_clk] -to [get_clocks ras_clk]
set_false_path -hold -from [get_clocks ras_clk] -to [get_clocks stk_clk]
