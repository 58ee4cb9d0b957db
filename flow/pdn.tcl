# ============================================================================
# pdn.tcl   power grid over core and macros
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Drop estimate for the met5 straps, which carry the current across the core
# from the pins at both ends. About 56 mA flows into a 1.94 mm tall core, so
# a strap every 108.8 um carries 3.1 mA. At 0.0285 ohm/sq a 3.2 um strap over
# 2.9 mm is 26 ohm, and a uniformly loaded line fed at both ends drops
# I R / 8 = 10 mV (0.6% of 1.8 V). The met1 rails between met4 straps 110 um
# apart add well under 1 mV, so the 3% limit leaves a wide margin. The pitch
# leaves room between straps for the double-width clock trunks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

# The met5 straps keep clear of the SRAMs' top and bottom faces. With the
# offset of half a pitch, one strap ran 1.1 to 2.0 um outside a face of every
# SRAM (runs r08 to r10): the vias from a met5 wire down to met4 beside that
# face no longer fit between the strap and the SRAM, and detailed routing put
# them on the SRAM's met4 blockage (the three violations that stayed open in
# runs r08, r09 and r10). The offset is chosen from the placed SRAMs: of the
# offsets on a 0.1 um grid, the one whose straps (both nets, every half
# pitch) stand farthest from every face, the one nearest half a pitch among
# equals.
proc met5_strap_offset {block pitch width} {
    set dbu  [$block getDbUnitsPerMicron]
    set base [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set step [expr {$pitch / 2.0}]
    set faces {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend faces [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        }
    }
    if {$faces eq ""} {
        error "pdn: no macro found for the met5 strap offset"
    }
    set best_offset {}
    set best_clearance -1.0
    for {set tenths [expr {int(ceil($width * 5))}]} {$tenths <= int(floor(($width / 2.0 + $step) * 10))} {incr tenths} {
        set offset [expr {$tenths / 10.0}]
        set clearance 1e9
        foreach face $faces {
            set phase [expr {fmod($face - $base - $offset, $step)}]
            if {$phase < 0} {
                set phase [expr {$phase + $step}]
            }
            set distance [expr {min($phase, $step - $phase) - $width / 2.0}]
            set clearance [expr {min($clearance, $distance)}]
        }
        if {$clearance > $best_clearance + 1e-6
                || (abs($clearance - $best_clearance) <= 1e-6 && abs($offset - $step) < abs($best_offset - $step))} {
            set best_offset $offset
            set best_clearance $clearance
        }
    }
    puts [format "pdn: met5 strap offset %.1f um, nearest strap edge %.2f um from an SRAM face" $best_offset $best_clearance]
    return $best_offset
}
set met5_strap_offset [met5_strap_offset [ord::get_db_block] $met5_strap_pitch $met5_strap_width]

add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
    -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
    -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The core met5 straps pass over every SRAM. Only the vias onto its met4
# supply stripes are added here.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells $sram_master -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Besides the end pins of every met5 strap, -pins makes the whole strap a
# pin, and channel repair between macros adds short straps that also become
# pins. Only the end pins on the west and east die edges are kept, so that
# the supplies enter at the ends of the straps alone.
set block [ord::get_db_block]
set die   [$block getDieArea]
set end_width [expr {round(2 * $met5_strap_width * [$block getDbUnitsPerMicron])}]
foreach net_name [list $power_net $ground_net] {
    foreach term [[$block findNet $net_name] getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach pin_box [$pin getBoxes] {
                lappend shapes [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            }
            odb::dbBPin_destroy $pin
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 - $x0 <= $end_width && ($x0 == [$die xMin] || $x1 == [$die xMax])} {
                set edge_pin [odb::dbBPin_create $term]
                odb::dbBox_create $edge_pin $layer $x0 $y0 $x1 $y1
                $edge_pin setPlacementStatus FIRM
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $::env(OUT_DB)
