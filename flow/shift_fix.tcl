# ============================================================================
# shift_fix.tcl   shift mode hold repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The fix rounds time the flow's constraints, which leave shift mode out, and
# the shift stage (shift_hold.tcl) repairs shift hold on placement
# estimates only. Sign-off r32s read shift hold -0.018 ns at ff_n40C_1v95 on
# two FIFO read paths (u_async_fifo.storage to out_data_q), whose ras_clk
# leaves are clocked through the clock mux, once routed. This session times
# the shift constraints alone on the extraction of the last fix round and
# repairs hold where it misses. New cells go to the centre of their loads,
# unchanged cells are locked while they are legalized, and the nets that
# they touch are routed again by scripts/fix_route.
read_db $::env(IN_DB)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF_FAST)

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Margin over the extraction, in ns (set here rather than in the settings
# file, which every stage depends on)
set shift_fix_margin 0.05

set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift fix: before, shift hold %.3f ns" $hold_slack]
report_checks -path_delay min -group_path_count 5 -format end -digits 3 > $report_dir/5_6_shift_before.rpt
if {$hold_slack >= $shift_fix_margin} {
    puts "shift fix: hold meets the margin, the database passes unchanged"
    write_db $::env(OUT_DB)
    exit 0
}

# Cell places before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source [file join [file dirname [info script]] grid.tcl]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
global_route -start_incremental -allow_congestion -grid_origin [routing_grid_origin]
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1

tee -file $report_dir/5_6_shift_repair.log \
    [list repair_timing -hold -hold_margin $shift_fix_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal]

# New hold cells to the centre of their loads
set hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set x 0
    set y 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [[$load getInst] getLocation] load_x load_y
                incr x $load_x
                incr y $load_y
                incr loads
            }
        }
    }
    if {$loads > 0} {
        $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
        incr hold_cells
    }
}
puts "shift fix: $hold_cells new cells moved to the centre of their loads"
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift fix: after the repair, shift hold %.3f ns" $hold_slack]

# Legalization of the new cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getNonDefaultRule] eq "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts "shift fix: [dict size $touched] nets routed again"
if {[dict size $touched] == 0} {
    error "shift fix: hold misses the margin and the repair changed no cell"
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net clearGuides
    }
}
global_connect

write_db $::env(PLACED_DB)
