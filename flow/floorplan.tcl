# ============================================================================
# floorplan.tcl   netlist, scan replacement, core outline and tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_verilog $::env(NETLIST)
link_design stk
read_sdc $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------

# Every flop is rebuilt on its scan twin under the same name (dfrtp to sdfrtp,
# edfxtp to sedfxtp). scan_replace picks sdfrbp for dfrtp and swapMaster
# refuses a master with more pins, so the swap is done here.
set scan_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
        continue
    }
    regsub {__(e?)df} $master_name {__s\1df} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 1 "no scan twin for $master_name"
    }
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    incr scan_count
}
puts "scan replacement: $scan_count flops"

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width  [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set band        [expr {$macro_band_rows * $row_height}]

set core_area   [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_height [expr {sqrt($core_area / $core_aspect)}]

# The column of four macros sets a floor on the height. One grid step of
# slack lets the top edges move onto the macro top grid.
set column_height [expr {4 * $macro_height + 3 * $macro_gap + 2 * $band + $macro_top_grid}]
if {$core_height < $column_height} {
    utl::warn FLW 2 [format "core height %.1f um raised to the macro column, %.1f um" $core_height $column_height]
    set core_height $column_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_aspect * $core_height / $site_width) * $site_width}]
puts [format "core at %.0f%% utilization: %.2f x %.2f um" $core_utilization $core_width $core_height]

# The outline was fixed at RTL freeze and is kept, so that a later netlist
# changes the utilization and not the die.
lassign $frozen_core core_width core_height
if {$core_height < $column_height} {
    utl::error FLW 3 [format "frozen core height %.2f um is below the macro column, %.2f um" $core_height $column_height]
}

# The core origin snaps to the site grid, so the margins are rounded up to it.
set margin_x   [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $site_name

source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block floorplan_cell_area  $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
puts [format "cells     %10.0f um2" $cell_area]
puts [format "macros    %10.0f um2" $macro_area]
puts [format "core      %8.2f x %.2f um" $core_width $core_height]
puts [format "die       %8.2f x %.2f um" $die_width $die_height]
puts [format "util      %10.1f %%" $utilization]

write_db $::env(OUT_DB)
