# ============================================================================
# eco.tcl   timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# Each corner reads its own extraction (extract.tcl).
read_spef -corner slow $::env(IN_SPEF)
read_spef -corner fast $::env(IN_SPEF_FAST)

set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: before, $electrical slew or capacitance misses"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$eco_repair} {
    puts "eco: repair is off (ECO_REPAIR 0), the database passes unchanged"
    write_db $::env(OUT_DB)
} elseif {$setup_slack < [sta::time_ui_sta $eco_setup_margin] || $hold_slack < 0 || $electrical} {
    set before [cell_places $block]

    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
    # The reroute may leave overflow: without -allow_congestion it stopped
    # with GRT-0232 on the overflow left at the SRAM faces (run r07).
    global_route -start_incremental -allow_congestion
    # Only new and resized cells are tracked below, so the repair may not
    # remove buffers, swap pins or clone gates on the routed nets.
    set eco_limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    # Slew and capacitance first (run r05 in sign-off: 510 slew and 14
    # capacitance misses, at SRAM data inputs and read-data outputs).
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    if {$hold_slack < 0} {
        repair_timing -hold -hold_margin $hold_margin {*}$eco_limits
    }
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes $setup_passes {*}$eco_limits
    # Unchanged cells are locked, so that legalization moves only the new and
    # resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $now} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # The same padding as the other stages keeps new cells off their
    # neighbours' pins.
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on a new, resized or moved cell lose their wires and are routed
    # again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental -allow_congestion
    global_connect

    # Detailed routing runs in sessions of its own (eco_route.tcl), which
    # start from this database.
    write_db $::env(PLACED_DB)
} else {
    puts "eco: nothing to repair"
    write_db $::env(OUT_DB)
}
