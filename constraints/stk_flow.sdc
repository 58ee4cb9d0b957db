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
