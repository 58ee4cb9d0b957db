# ============================================================================
# stk_flow.sdc   layout constraints for stk after placement
# ============================================================================

source [file join [file dirname [info script]] stk_func.sdc]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The layout leaves scan_en free, so that the shift paths between neighbouring
# scan flops are timed and get their hold repair. Sign-off holds scan_en in
# each mode by case analysis.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Sign-off holds register clock pins to 150 ps of slew at the typical corner,
# beside the specification's 0.35 ns at every corner. Run r05's trees, built to
# 0.35 ns, left 37 clock pins over 150 ps at the typical corner. The trees are
# built and repaired to 0.22 ns at the slow corner, which keeps the typical
# corner under 150 ps.
set_max_transition 0.22 -clock_path [all_clocks]
