# ============================================================================
# extract.tcl   parasitics of the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# Extraction rewrites the router's patches in the session's database, and a
# later detailed_route then stops on non-orthogonal wires (DRT-1010). It runs
# in a session of its own, which saves nothing but the SPEF.
read_db $::env(IN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
