# ============================================================================
# extract.tcl   parasitics of a routed database at one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Extraction rewrites the router's patches in the session's database, and a
# later detailed_route then stops on non-orthogonal wires (DRT-1010). It runs
# in a session of its own, which saves nothing but the SPEF.
#
# The slow corner takes the kit's maximum OpenRCX rules and the fast corner
# its minimum rules, with the kit's via resistances, as sign-off's timing
# does. Run r05 extracted one SPEF with the flow's nominal pattern rules for
# both corners and read stk_clk setup 0.23 ns better than sign-off did.
read_db $::env(IN_DB)
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXT_RULES)
write_spef $::env(OUT_SPEF)
