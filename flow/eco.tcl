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

# Drivers of the pins over their slew or capacitance limit get the next
# drive strength of their own cell that is at least twice as strong (or
# the strongest there is), for ROUNDS rounds. Drivers that are not
# standard cells (SRAM outputs, ports) stay as they are, and a pin name that
# the report gives but STA does not find is named in the log. Returns the
# number of cells resized.
proc upsize_electrical_drivers {report rounds} {
    set resized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        report_check_types -max_slew -max_capacitance -violators > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        set drivers {}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "eco: sizing round $round, pin $name of the report not found"
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set count 0
        foreach inst_name [dict keys $drivers] {
            set inst [get_cells $inst_name]
            set master [get_property [get_lib_cells -of_objects $inst] name]
            if {![regexp {^(sky130_fd_sc_hd__.+)_(\d+)$} $master -> family size]} {
                continue
            }
            set sizes {}
            foreach cell [get_lib_cells -quiet */${family}_*] {
                if {[regexp "^${family}_(\\d+)\$" [get_property $cell name] -> candidate] && $candidate > $size} {
                    lappend sizes $candidate
                }
            }
            set best ""
            foreach candidate [lsort -integer -unique $sizes] {
                set best ${family}_$candidate
                if {$candidate >= 2 * $size} {
                    break
                }
            }
            if {$best ne ""} {
                replace_cell $inst $best
                incr count
            }
        }
        puts "eco: sizing round $round, [dict size $drivers] drivers over a limit, $count resized"
        incr resized $count
        if {$count == 0} {
            break
        }
    }
    return $resized
}

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Clock pins on long leaf nets. In run r18's final database three clock
# gates' clock inputs read 0.353 to 0.354 ns at ss_100C_1v60 in the clock
# tree check (the specification's limit is 0.35 ns), all on one leaf net of
# the tree, clk_stk_s1_4_net, whose clkbuf_16 stands about 770 um from
# them; the flow's own extraction read 0.40 ns there, and no other clock
# pin above 0.33 ns. The clock pins of registers, gates and SRAMs above
# clock_leaf_slew_limit (in this session's reading) on a net that is not a
# trunk get a clock buffer, one for each net, halfway between the driver
# and the centre of those pins, so that each of the two wires is half as
# long. Trunks keep their wires, and the timing repair below sees the
# buffers. (Set here rather than in the settings file, which every stage
# depends on.)
# The limit is 0.23 ns, not the specification's 0.35 ns: sign-off also
# holds register clock pins to 150 ps at tt_025C_1v80, and run r22s's
# worst leaf read 0.240 ns at ss_100C_1v60 for 150.68 ps there.
set clock_leaf_slew_limit 0.23
set clock_leaf_buffer_master sky130_fd_sc_hd__clkbuf_8
proc clock_leaf_pins_over {limit} {
    set over {}
    foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk0] \
                     [get_pins -quiet -hierarchical */clk1]] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $limit} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getNonDefaultRule] ne "NULL"} {
            puts [format "eco: clock pin %s at %.3f ns is on trunk %s, left" [get_full_name $pin] $slew [$net getName]]
            continue
        }
        puts [format "eco: clock pin %s at %.3f ns on %s" [get_full_name $pin] $slew [$net getName]]
        dict lappend over [$net getName] $pin
    }
    return $over
}
proc buffer_clock_leaf_pins {over master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {net_name pins} $over {
        set net [$block findNet $net_name]
        set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
        if {[llength $drivers] != 1} {
            utl::error FLW 82 "clock net $net_name has [llength $drivers] cell drivers"
        }
        lassign [[lindex $drivers 0] getAvgXY] ok driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
        set y [expr {($driver_y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
        set name eco_clock_leaf_buffer_$count
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        # insert_buffer appends a number to the names given, so the new
        # net is found from a load pin
        set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
        if {[$new_net getName] eq $net_name} {
            utl::error FLW 83 "clock pins of $net_name not moved to a new net by insert_buffer"
        }
        $new_net setSigType CLOCK
        puts [format "eco: %s on %s at (%.1f, %.1f) drives %d clock pins on %s" $name $net_name $x $y [llength $pins] [$new_net getName]]
        incr count
    }
    return $count
}
# Input ports whose net runs more than input_pin_reach um from the pin to
# a load get a buffer beside the pin, which then drives the net's loads.
# In run r22 in_data[17] ran 283 um across the channel between u_ab1 and
# u_ab0 to its first buffer, a repeater of the placement's long-wire repair
# (0.057 pF of wire), and the block's timing model, which holds that net as
# a lumped pin capacitance, read its port slack 22 ps off the flat timing's
# at ss_100C_1v60 (the context check allows 20 ps). A diode on the net goes
# with the loads. (Set here rather than in the settings file, which every
# stage depends on.)
set input_pin_reach 50
proc far_input_ports {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    foreach term [$block getBTerms] {
        if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$term getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance 0
        foreach iterm [$net getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            set distance [expr {max($distance, abs($x - $px) + abs($y - $py))}]
        }
        if {$distance > $reach * $dbu} {
            dict set far [$term getName] [list $px $py [expr {double($distance) / $dbu}]]
        }
    }
    return $far
}
proc buffer_input_pins {far master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    dict for {port place} $far {
        lassign $place px py distance
        set x [expr {double(min(max($px, [$core xMin]), [$core xMax] - $width)) / $dbu}]
        set y [expr {double(min(max($py, [$core yMin]), [$core yMax] - $height)) / $dbu}]
        set name [regsub -all {[^A-Za-z0-9]} $port _]_pin_buffer
        insert_buffer -buffer_cell $master -net [get_nets [[[$block findBTerm $port] getNet] getName]] -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        puts [format "eco: %s ran %.0f um to a load, buffer %s at (%.1f, %.1f)" $port $distance $name $x $y]
    }
    return [dict size $far]
}
set far_ports [far_input_ports $input_pin_reach]
puts "eco: before, [dict size $far_ports] input ports with a load over $input_pin_reach um from the pin: [dict keys $far_ports]"

set clock_leaf_over [clock_leaf_pins_over $clock_leaf_slew_limit]
puts "eco: before, [dict size $clock_leaf_over] clock leaf nets with pins over $clock_leaf_slew_limit ns"

set eco_repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {!$eco_repair} {
    puts "eco: repair is off (ECO_REPAIR 0), the database passes unchanged"
    write_db $::env(OUT_DB)
} elseif {$setup_slack < [sta::time_ui_sta $eco_setup_margin] || $hold_slack < 0 || $electrical
          || [dict size $clock_leaf_over] > 0 || [dict size $far_ports] > 0} {
    set before [cell_places $block]

    source [file join [file dirname [info script]] grid.tcl]
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
    # The reroute may leave overflow: without -allow_congestion it stopped
    # with GRT-0232 on the overflow left at the SRAM faces (run r07).
    global_route -start_incremental -allow_congestion -grid_origin [routing_grid_origin]
    # Only new and resized cells are tracked below, so the repair may not
    # remove buffers, swap pins or clone gates on the routed nets.
    set eco_limits {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    # Slew and capacitance first, by sizing up the drivers only (run r05 in
    # sign-off: 510 slew and 14 capacitance misses, at SRAM data inputs and
    # read-data outputs). repair_design buffers the nets, and the nets that
    # it makes have no parasitics in this session: in run r08 it put a
    # clkbuf_1 420 um from its loads in the band between u_ab1 and u_ab0,
    # which drove 209 fF once routed (3.82 ns of slew in sign-off, against
    # 1.26 ns at worst before the ECO). Sizing keeps every net's wires. A
    # trial on run r08's routed database resized 64 drivers in two rounds
    # and left two SRAM address pins over their 0.15 ns (runs/r08_route.rst).
    # (Set here rather than in the settings file, which every stage depends
    # on.)
    set eco_upsize_rounds 3
    upsize_electrical_drivers $report_dir/5_3_eco_electrical.rpt $eco_upsize_rounds
    buffer_clock_leaf_pins $clock_leaf_over $clock_leaf_buffer_master
    buffer_input_pins $far_ports $port_buffer_master

    # Nets whose global route the repair cannot read
    # The repair estimates a changed net from its incremental global route,
    # and stops on a net whose route it cannot follow to every pin (run r18:
    # RSZ-0074 on _011449_, three pins in two gcells). Such a net, its driver
    # and its loads are kept out of the repair: the session writes the net's
    # name to SKIP_FILE and exits 4, and the next session, started afresh,
    # marks them do-not-touch.
    set skip_file $::env(SKIP_FILE)
    set skipped {}
    if {[file exists $skip_file]} {
        set handle [open $skip_file]
        set skipped [split [string trim [read $handle]] "\n"]
        close $handle
    }
    foreach net_name $skipped {
        set net [get_nets $net_name]
        set_dont_touch $net
        foreach pin [get_pins -of_objects $net] {
            set_dont_touch [get_cells -of_objects $pin]
        }
    }
    puts "eco: [llength $skipped] nets kept out of the repair: $skipped"
    # The buffers that the repair puts in see no wire on their new nets, so
    # it takes weak ones and delay cells, which the routed wires then
    # overload (fix.tcl). The setup repair takes neither, and the hold
    # repair, which runs first, keeps them.
    set setup_barred {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2 */sky130_fd_sc_hd__buf_4
                      */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__clkbuf_4
                      */sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate4sd* */sky130_fd_sc_hd__dlymetal6s*}
    set repairs {}
    if {$hold_slack < 0} {
        lappend repairs [list repair_timing -hold -hold_margin $hold_margin {*}$eco_limits]
    }
    lappend repairs [list repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
        -max_passes $setup_passes {*}$eco_limits]
    set repair_log $report_dir/5_3_eco_repair.log
    set status 0
    foreach command $repairs {
        if {"-setup" in $command} {
            set_dont_use [get_lib_cells $setup_barred]
        }
        if {[set status [catch {tee -file $repair_log $command} message]]} {
            break
        }
    }
    if {$status} {
        if {![string match *RSZ-0074* $message]} {
            error "eco: $message"
        }
        set handle [open $repair_log]
        set text [read $handle]
        close $handle
        if {![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']+' and net '([^']+)'} $text -> net_name]
            || $net_name in $skipped} {
            error "eco: repair stopped on RSZ-0074 and names no new net"
        }
        set handle [open $skip_file w]
        puts $handle [join [concat $skipped [list $net_name]] "\n"]
        close $handle
        puts "eco: repair stopped on net $net_name (RSZ-0074), kept out in the next session"
        exit 4
    }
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
    # again, the clock trunks aside, which no later router draws again.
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
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"
    global_route -end_incremental -allow_congestion
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net clearGuides
        }
    }
    global_connect

    # Detailed routing runs in sessions of its own (eco_route.tcl), which
    # start from this database.
    write_db $::env(PLACED_DB)
} else {
    puts "eco: nothing to repair"
    write_db $::env(OUT_DB)
}
