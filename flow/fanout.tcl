# ============================================================================
# fanout.tcl   port buffers, buffer trees on held nets, and the test clock tap
# ============================================================================

# Insert one buffer of MASTER right after the net of PORT, beside its pin. The
# buffer drives every load that the port drove.
proc buffer_port {port master {name_suffix port_buffer}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set term [$block findBTerm $port]
    set port_net [$term getNet]
    set pin_box [$term getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${port}_$name_suffix"]
    set new_net [odb::dbNet_create $block "${port}_buffered"]
    foreach iterm [$port_net getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        $iterm disconnect
        [$load findITerm $pin_name] connect $new_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $new_net
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $new_net
}

# True when an input port's net reaches only one buffer
proc port_is_buffered {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return 0
    }
    return [regexp {^sky130_fd_sc_hd__(clk)?buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]
}

# Location of a load pin: the centre of its instance
proc load_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split a list of {x y iterm} into groups of at most SIZE by halving along the
# longer side of their bounding box.
proc split_loads {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_loads [lrange $sorted $half end] $size]]
}

# Build a buffer tree on NET: loads are grouped by location into groups of at
# most FANOUT, each group gets a buffer at its centre, and the buffers are
# grouped again until the driver has at most FANOUT loads. The repair that
# follows sizes the buffers and mends long wires. Returns the buffer count.
proc build_fanout_tree {net master fanout prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set cell [$db findMaster $master]
    set count 0
    set level 0
    # Loads in different gaps of a macro column are never grouped together,
    # so that no buffer net has to run round a macro (channels.tcl).
    set columns [macro_columns]
    while {1} {
        set points {}
        set regions [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set point [concat [load_point $iterm] $iterm]
            lappend points $point
            dict lappend regions [pin_gap $columns $iterm] $point
        }
        if {[llength $points] <= $fanout} {
            break
        }
        set groups {}
        dict for {region members} $regions {
            set groups [concat $groups [split_loads $members $fanout]]
        }
        set group_index 0
        foreach group $groups {
            set name "${prefix}_l${level}_$group_index"
            set buffer [odb::dbInst_create $block $cell $name]
            set out [odb::dbNet_create $block "${name}_net"]
            set sx 0
            set sy 0
            foreach point $group {
                lassign $point x y iterm
                incr sx $x
                incr sy $y
                set pin_name [[$iterm getMTerm] getName]
                set load [$iterm getInst]
                $iterm disconnect
                [$load findITerm $pin_name] connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set x [expr {$sx / [llength $group]}]
            set y [expr {$sy / [llength $group]}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr group_index
            incr count
        }
        incr level
    }
    utl::report "Buffer tree on [$net getName]: $count buffers in $level levels"
    return $count
}

# ----------------------------------------------------------------------------
# Test clock tap
# ----------------------------------------------------------------------------

# Latest arrival of a clock's own edges at a pin, less the edge time
proc clock_arrival {pin clock_name} {
    set latency ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                continue
            }
            if {$clock ne $clock_name} {
                continue
            }
            set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
            if {$latency eq "" || $time > $latency} {
                set latency $time
            }
        }
        $paths finish
    }
    return $latency
}

proc mean_register_arrival {clock_name} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
            continue
        }
        set arrival [clock_arrival [sta::find_pin [$inst getName]/CLK] $clock_name]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# In shift mode the test clock reaches the ras_clk registers through the
# clock multiplexer's test input. The tree builder hangs that input on a leaf
# of the stk_clk tree, so the ras_clk registers would be clocked a whole
# ras_clk tree later than the stk_clk registers (run r05 in sign-off: hold
# misses of up to 4.9 ns from stk_clk to ras_clk registers, and removal misses
# at the ras_clk reset synchroniser). The test input is moved to the stk_clk
# tree net whose arrival, plus the multiplexer and the ras_clk tree below it,
# comes nearest the mean stk_clk register arrival. Needs propagated clocks
# and parasitics; measures with the functional constraints, where the
# multiplexer passes ras_clk.
proc tap_test_clock {mux_inst test_pin func_pin stk_clock ras_clock} {
    set block [ord::get_db_block]
    set mux [$block findInst $mux_inst]
    set mux_out [sta::find_pin $mux_inst/X]
    # Arrivals are searched on demand; a slack query searches them all.
    sta::worst_slack_cmd max
    set stk_mean [mean_register_arrival $stk_clock]
    set ras_mean [mean_register_arrival $ras_clock]
    set at_out  [clock_arrival $mux_out $ras_clock]
    set at_in   [clock_arrival [sta::find_pin $mux_inst/$func_pin] $ras_clock]
    set below   [expr {$ras_mean - $at_out}]
    set through [expr {$at_out - $at_in}]
    set target  [expr {$stk_mean - $below - $through}]
    set best ""
    set best_error 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        if {![regexp {^sky130_fd_sc_hd__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set arrival [clock_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] $stk_clock]
        if {$arrival eq ""} {
            continue
        }
        set error [expr {abs($arrival - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $arrival]
        }
    }
    if {$best eq ""} {
        utl::error FLW 30 "no $stk_clock tree net found for the test clock"
    }
    lassign $best net arrival
    set pin [$mux findITerm $test_pin]
    set old_net [$pin getNet]
    set old [$old_net getName]
    $pin disconnect
    $pin connect $net
    # The tree builder's delay buffers that fed only the old input are left
    # with no load; they are removed back to the first shared net.
    set removed 0
    while {$old_net ne "NULL" && $old_net ne $net} {
        set loads 0
        set driver NULL
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || [llength [$old_net getBTerms]] > 0} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set next [$input getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $next
    }
    utl::report "Test clock tap: $removed unloaded buffers removed from the old input"
    utl::report [format "Test clock tap: stk_clk registers at %.3f ns, ras_clk tree below the multiplexer %.3f ns, multiplexer %.3f ns; target %.3f ns; %s moved from %s to %s (arrival %.3f ns)" \
        $stk_mean $below $through $target $mux_inst/$test_pin $old [$net getName] $arrival]
    return $net
}

# ----------------------------------------------------------------------------
# Register clock pins on branch nets
# ----------------------------------------------------------------------------

# The tree builder hangs some registers and lockup latches straight on the
# nets that feed its leaf buffers, next to those buffers' inputs. Such a net
# spans hundreds of um, so those pins see its slow edge (run r06's first tree:
# 64 clock pins over sign-off's 150 ps at the typical corner, up to 0.37 ns on
# g_ob[1].u_ob.p1_rdata[6] over a net of 800 um; run r05 in sign-off:
# scan_lockup_0/GATE_N at 546 ps), and the net is no trunk. Each such pin
# whose slew at the slow corner is over SLEW_LIMIT moves to the nearest leaf
# net of its own clock, a net that feeds only register clock pins. Clock
# gates, SRAM clocks and the test clock multiplexer stay. (Moving every pin
# of every net that also feeds a clock buffer moved 3,411 pins, since most
# leaf nets carry a delay buffer, and put the mean insertion delay up from
# 3.8 to 6.5 ns.)
proc is_register_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    return [expr {[regexp {^sky130_fd_sc_hd__(s?df|dl[xr])} $master] && $pin in {CLK GATE GATE_N}}]
}

proc is_clock_buffer_input {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_} $master] && ![$iterm isOutputSignal]}]
}

proc move_sinks_to_leaves {slew_limit} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set leaves {}
    set moves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![regexp {(stk_clk|ras_clk)} [$net getName] -> clock]} {
            continue
        }
        set driver NULL
        set registers {}
        set buffers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[is_register_clock $iterm]} {
                lappend registers $iterm
            } elseif {[is_clock_buffer_input $iterm]} {
                incr buffers
            } else {
                incr others
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        if {$buffers == 0 && $others == 0 && [llength $registers] > 0} {
            lappend leaves [list $net $clock {*}[$driver getLocation]]
        } elseif {$buffers > 0} {
            # Only pins whose slew is over the limit move: most branch nets
            # are short, or carry only a delay buffer beside the registers.
            foreach iterm $registers {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {[get_property $pin slew_max] > $slew_limit} {
                    lappend moves [list $iterm $clock]
                }
            }
        }
    }
    set moved 0
    foreach move $moves {
        lassign $move iterm clock
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set best NULL
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf net leaf_clock lx ly
            if {$leaf_clock ne $clock} {
                continue
            }
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$inst findITerm $pin] connect $best
        incr moved
    }
    # The estimate is made again for the edited nets, before any repair.
    estimate_parasitics -placement
    utl::report "Clock pins moved from branch nets to leaf nets: $moved of [llength $moves]"
    return $moved
}
