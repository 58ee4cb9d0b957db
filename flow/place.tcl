# ============================================================================
# place.tcl   repair, detailed placement and placed timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
apply_dont_use
# The functional SDC sources the derate script itself.
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] fanout.tcl]

# Every input port meets one buffer first (sign-off's electrical check found
# out_ready, ras_rst_n, scan_en and stk_rst_n driving logic directly in run
# r05). Clock ports get theirs with the clock trees.
foreach term [$block getBTerms] {
    set port [$term getName]
    if {[$term getIoType] ne "INPUT" || [$term getSigType] ni {SIGNAL CLOCK} || $port in $clock_ports} {
        continue
    }
    if {$port in $tree_ports || ![port_is_buffered $port]} {
        buffer_port $port $port_buffer_master
    }
}

# scan_en (8,601 scan flops) and test_mode are held by case analysis here, so
# the repair below would leave them alone, and repair with them free chains
# load buffers one after another (run r05: 60 buffers in series from scan_en,
# 12 ns over the shift budget). They get buffer trees by location instead.
# Each tree hangs on the port buffer's net.
foreach port $tree_ports {
    set net [$block findNet ${port}_buffered]
    if {$net eq "NULL"} {
        utl::error FLW 31 "$port has no port buffer"
    }
    build_fanout_tree $net $tree_buffer_master $tree_fanout ${port}_tree
}

# Cells that join two gaps of a macro column leave it before the repair, so
# that the repair sees their real wires (channels.tcl).
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
legalize_clear_of_columns $column_clearance

estimate_parasitics -placement

# CI places without timing-driven iterations, and repair_design on nets that
# no one has buffered yet takes longer than CI's budget; CI judges only
# constraints and legality. The held ports are freed for the repair, so that
# their trees are sized and their long wires mended, and held again after.
# The margins leave room for routed wires, which sign-off extracts with its
# own rules (run r05: SRAM data inputs at 1.5 ns against 0.75 ns).
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
    foreach port $tree_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    read_sdc $::env(SDC)
}
repair_tie_fanout -separation 5 $tie_master/HI
repair_tie_fanout -separation 5 $tie_master/LO

# conb_1 beside some cells breaks npc.2, so it gets a site of space each side.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
legalize_clear_of_columns $column_clearance
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 3_place

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

save_image -resolution 2.0 -display_option {Layers/met1 false} -display_option {Layers/li1 false} \
    $report_dir/3_place.png

write_db $::env(OUT_DB)
