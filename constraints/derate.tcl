# ============================================================================
# derate.tcl   on-chip variation and aging derates
# ============================================================================

# Each factor adds an aging margin to the 5% on-chip variation. The margin
# is 6% on late delays, 3% on early data delays and nothing on early clock
# delays.

# Cells
set_timing_derate -cell_delay -late         1.11
set_timing_derate -cell_delay -early -data  0.92
set_timing_derate -cell_delay -early -clock 0.95

# Nets
set_timing_derate -net_delay  -late         1.05
set_timing_derate -net_delay  -early        0.95

# SRAM macros
# The macro ships a typical view only, so it takes a further 10% both ways.
# A library cell derate replaces the global one, so the sums are written out.
set_timing_derate -cell_delay -late         1.21 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early        0.82 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
