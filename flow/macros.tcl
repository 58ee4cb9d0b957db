# ============================================================================
# macros.tcl   SRAM placement, halos and channel blockages
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set band       [expr {$macro_band_rows * $row_height}]

# ----------------------------------------------------------------------------
# Find the banks
# ----------------------------------------------------------------------------

set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_insts $inst
    }
}
if {[llength $sram_insts] != [llength $macro_plan] / 4} {
    utl::error FLW 10 "found [llength $sram_insts] $sram_master, plan has [expr {[llength $macro_plan] / 4}]"
}

set master       [$db findMaster $sram_master]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

set column_x(west) [expr {ceil(($core_x0 + $band) / $site_width) * $site_width}]
set column_x(east) [expr {floor(($core_x1 - $east_strip - $macro_width) / $site_width) * $site_width}]

# Columns are centred in the core with the nominal gap, then each top edge
# moves to the nearest point of the macro top grid that keeps the band.
set column_height [expr {4 * $macro_height + 3 * $macro_gap}]
set column_top    [expr {$core_y1 - ($core_y1 - $core_y0 - $column_height) / 2.0}]

foreach {name side order orient} $macro_plan {
    set inst NULL
    foreach candidate $sram_insts {
        if {[string map {\\ {}} [$candidate getName]] eq $name} {
            set inst $candidate
        }
    }
    if {$inst eq "NULL"} {
        utl::error FLW 11 "no $sram_master named $name"
    }

    set top [expr {$column_top - $order * ($macro_height + $macro_gap)}]
    set top [expr {round(($top - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    if {$top > $core_y1 - $band} {
        set top [expr {$top - $macro_top_grid}]
    }
    if {$top - $macro_height < $core_y0 + $band} {
        set top [expr {$top + $macro_top_grid}]
    }
    set x [expr {round($column_x($side) * $dbu)}]
    set y [expr {round(($top - $macro_height) * $dbu)}]

    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set bbox [$inst getBBox]
    puts [format "%-22s %-5s %-4s %9.3f %9.3f  top %9.3f" $name $side $orient \
        [expr {double([$bbox xMin]) / $dbu}] [expr {double([$bbox yMin]) / $dbu}] \
        [expr {double([$bbox yMax]) / $dbu}]]
    lappend column($side) $inst
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the global placer out of the channels, and leave a
# strip along each macro face for that bank's own port registers. Repair
# buffers can still be legalized there.
set halo  [expr {round($macro_halo * $dbu)}]
set strip [expr {round($port_strip_rows * $row_height * $dbu) + $halo}]
foreach side {west east} {
    for {set k 0} {$k < 3} {incr k} {
        set upper [[lindex $column($side) $k] getBBox]
        set lower [[lindex $column($side) [expr {$k + 1}]] getBBox]
        set blockage [odb::dbBlockage_create $block \
            [expr {[$upper xMin] - $halo}] [expr {[$lower yMax] + $strip}] \
            [expr {[$upper xMax] + $halo}] [expr {[$upper yMin] - $strip}]]
        $blockage setSoft
    }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Distance from a macro's top or bottom face to its nearest clock pin on the
# inner edge (DBU), or a large value when none lies there
proc clock_pin_reach {inst side face} {
    set box [$inst getBBox]
    set edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    set reach 1000000000
    foreach pin {clk0 clk1} {
        set pin_box [[$inst findITerm $pin] getBBox]
        if {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $edge) > 2000} {
            continue
        }
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distance [expr {$face eq "top" ? [$box yMax] - $y : $y - [$box yMin]}]
        set reach [expr {min($reach, $distance)}]
    }
    return $reach
}

set depth  [expr {round($mouth_depth * $dbu)}]
set margin [expr {round($mouth_margin * $dbu)}]
set clear  [expr {round(10.0 * $dbu)}]
foreach side {west east} {
    for {set k 0} {$k < 3} {incr k} {
        set upper [lindex $column($side) $k]
        set lower [lindex $column($side) [expr {$k + 1}]]
        set below [expr {min($margin, [clock_pin_reach $lower $side top] - $clear)}]
        set above [expr {min($margin, [clock_pin_reach $upper $side bottom] - $clear)}]
        set upper_box [$upper getBBox]
        set lower_box [$lower getBBox]
        if {$side eq "west"} {
            set x0 [expr {[$upper_box xMax] + $halo}]
            set x1 [expr {$x0 + $depth}]
        } else {
            set x1 [expr {[$upper_box xMin] - $halo}]
            set x0 [expr {$x1 - $depth}]
        }
        set y0 [expr {[$lower_box yMax] - $below}]
        set y1 [expr {[$upper_box yMin] + $above}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        puts [format "mouth %-5s %9.3f %9.3f %9.3f %9.3f" $side \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
}

write_db $::env(OUT_DB)
