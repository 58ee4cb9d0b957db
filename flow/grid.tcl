# ============================================================================
# grid.tcl   global routing grid aligned to the SRAMs' top faces
# ============================================================================

# The gcell rows start at the SRAMs' top faces. With the default origin a
# row straddled each top face by 1.1 um, the router counted no vertical
# capacity across the macro's whole width there, and the nets leaving the
# faces' pins overflowed (703 in runs r08 and r11). The gcell is the
# router's own, 15 met2 tracks, and every top face lies at the same offset.
proc routing_grid_origin {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set gcell [expr {15 * [[$tech findLayer met2] getPitch]}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            return [list 0 [expr {[[$inst getBBox] yMax] % $gcell}]]
        }
    }
    return {0 0}
}
