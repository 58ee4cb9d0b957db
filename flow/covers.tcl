# ============================================================================
# covers.tcl   routing blockages on met5 over the SRAMs
# ============================================================================
#
# No net is routed on met5 over an SRAM. The SRAMs block met1 to met4, and
# one horizontal met5 strap of the power grid runs 1.1 to 2.0 um outside the
# top or bottom face of each SRAM (1.74 um above u_ab1 and g_ob[2]), too near
# for a via down to met4 between the face and the strap. A net that crosses
# an SRAM on met5 towards that face can then leave it only by a via onto the
# SRAM's own met4 blockage. All
# three violations that the ECO's router left in run r09 were such vias:
# net2273 over u_ab1 (a met4 short with the SRAM and a met5 spacing to VPWR)
# and the trunk clknet_6_57_0 over g_ob[2] (a met5 short with VPWR). On run
# r09's ECO database 7 signal nets and 4 trunk nets crossed SRAMs on met5.
#
# The blockages go in before global routing, so that no guide crosses an
# SRAM on met5, and stay in the database through detailed routing, antenna
# repair, the ECO and the fix stage; the final stage removes them. A trial
# that put them in only for the ECO's router, on guides that still crossed
# the SRAMs, stalled at 215 violations (run r10, first attempt).

set macro_cover_layers {met5}

proc cover_macros {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        foreach layer_name $::macro_cover_layers {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                error "covers: no layer $layer_name"
            }
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr count
        }
    }
    puts "covers: $count routing blockages over the SRAMs on $::macro_cover_layers"
    return $count
}

# Removes the blockages that cover_macros made: those on the cover layers
# whose box is a macro's outline. Returns their number.
proc uncover_macros {} {
    set block [ord::get_db_block]
    set outlines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            dict set outlines "[$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
        }
    }
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {$layer in $::macro_cover_layers
                && [dict exists $outlines "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "covers: $removed routing blockages over the SRAMs removed"
    return $removed
}
