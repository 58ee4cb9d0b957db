# ============================================================================
# clock_tree.tcl   star clock trees built by quadrant
# ============================================================================

# A tree has three parts. Leaf buffers drive groups of registers, or a
# single macro clock pin, from the groups' centres. The leaf buffers are then
# split into quadrants, and the quadrants again, to a depth at which each
# region is small; a region driver at each region's centre drives its leaf
# buffers. Above the regions, each node of the split drives every child from
# a buffer of its own placed at the node's centre (its hub), so that each of
# these buffers drives one wire to one child's hub. Where a level's wires are
# long, each gets a repeater half way. Every register passes the same number
# of stages, and a clock gate joins the tree at the height that gives its
# registers that number too.

# Centre of an instance, in DBU
proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Point of a load pin: the pin itself on a macro, else its instance's centre
proc clock_load_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [instance_centre [$iterm getInst]]
}

proc centre_of {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc half_perimeter {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Split {x y ...} points into groups of at most COUNT whose half perimeter is
# at most SPAN (DBU), halving along the longer side
proc bisect_loads {points count span} {
    if {[llength $points] <= 1 || ([llength $points] <= $count && [half_perimeter $points] <= $span)} {
        return [list $points]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                   [bisect_loads [lrange $sorted $half end] $count $span]]
}

# Split points in two at the middle of the longer side of their box, so
# that each part covers half the area whatever its count
proc halves {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set values [expr {$index ? $ys : $xs}]
    set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
    set low {}
    set high {}
    foreach point $points {
        if {[lindex $point $index] <= $middle} {
            lappend low $point
        } else {
            lappend high $point
        }
    }
    set parts {}
    foreach part [list $low $high] {
        if {[llength $part]} {
            lappend parts $part
        }
    }
    return $parts
}

# Split points into up to four quarters, halving each half again along its
# own longer side, so that a tall strip is cut across its length
proc quadrants {points} {
    if {[llength $points] <= 1} {
        return [list $points]
    }
    set result {}
    foreach part [halves $points] {
        if {[llength $part] <= 1} {
            lappend result $part
        } else {
            foreach quarter [halves $part] {
                lappend result $quarter
            }
        }
    }
    return $result
}

# New buffer of MASTER named NAME at POINT, its output on a new clock net
proc place_clock_buffer {master name point} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cell [[ord::get_db] findMaster $master]
    set buffer [odb::dbInst_create $block $cell $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lassign $point x y
    set x [expr {round(min(max($x - [$cell getWidth] / 2, [$core xMin]), [$core xMax] - [$cell getWidth]))}]
    set y [expr {round(min(max($y - [$cell getHeight] / 2, [$core yMin]), [$core yMax] - [$cell getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Place of the SLOT-th of COUNT buffers of MASTER at one hub: side by side
# in a row centred on the hub, 3 um apart, so that the pin windows of the
# trunk routing (route_trunks.tcl) do not merge between them. In run r15a,
# where the buffers abutted, the router ran hops of up to 14 um on met1 to
# met3 from one buffer's input to the next through the merged windows.
proc hub_slot {hub slot count master} {
    set block [ord::get_db_block]
    set pitch [expr {[[[ord::get_db] findMaster $master] getWidth] + 3 * [$block getDbUnitsPerMicron]}]
    lassign $hub x y
    return [list [expr {$x + ($slot - ($count - 1) / 2.0) * $pitch}] $y]
}

proc move_load {iterm net} {
    set pin_name [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    $iterm disconnect
    [$load findITerm $pin_name] connect $net
}

# Region of a load for the leaf groups: its gap in a macro column, so that
# no leaf net joins two gaps (channels.tcl)
proc load_region {columns iterm} {
    set gap [pin_gap $columns $iterm]
    return [expr {$gap eq "" ? "open" : [join $gap _]}]
}

# Build the tree below SOURCE_NET, whose driver stays. SETTINGS is a dict:
# leaf, leaf_count, leaf_span (um), region, region_count, region_span
# (um, optional), star, repeat_over (um) and gate_reach (um). HEIGHTS maps an instance name to the stage count
# below its clock pin (a clock gate with its own tree). Returns the stage
# count below the source net.
proc build_clock_tree {source_net settings heights prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set columns [macro_columns]

    # Leaf groups
    set regions [dict create]
    set lifted {}
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [[$iterm getInst] getName]
        if {[dict exists $heights $name]} {
            lappend lifted [list $iterm [dict get $heights $name]]
            continue
        }
        dict lappend regions [load_region $columns $iterm] [concat [clock_load_point $iterm] $iterm]
    }
    set leaves {}
    set index 0
    dict for {region points} $regions {
        foreach group [bisect_loads $points [dict get $settings leaf_count] [expr {int([dict get $settings leaf_span] * $dbu)}]] {
            set buffer [place_clock_buffer [dict get $settings leaf] "${prefix}_leaf_$index" [centre_of $group]]
            foreach point $group {
                move_load [lindex $point 2] [[$buffer findITerm X] getNet]
            }
            lappend leaves [concat [instance_centre $buffer] [$buffer findITerm A]]
            incr index
        }
    }

    # Nets by height (stages below them) and their driver's place, for the
    # clock gates
    set at_height [dict create]
    set stages 0
    if {[llength $leaves] > 0} {
        # Split into quadrants, one depth at a time, until no region holds
        # more than the region count, nor, where the settings give a region
        # span, spreads further. The split is by count, so one depth suits
        # the whole tree. A span limit suits the gated trees of a few far
        # macro pins; on the stk_clk tree it split every region down to
        # single leaf buffers to part the few far-apart ones of the sparsest.
        set region_count [dict get $settings region_count]
        set region_span [expr {[dict exists $settings region_span] ? int([dict get $settings region_span] * $dbu) : 1 << 40}]
        set level_nodes [list [list [list root {} $leaves]]]
        while {1} {
            set small 1
            foreach node [lindex $level_nodes end] {
                set points [lindex $node 2]
                if {[llength $points] > $region_count || [half_perimeter $points] > $region_span} {
                    set small 0
                }
            }
            if {$small} {
                break
            }
            set next {}
            foreach node [lindex $level_nodes end] {
                lassign $node id parent points
                set part_index 0
                foreach part [quadrants $points] {
                    lappend next [list "${id}_$part_index" $id $part]
                    incr part_index
                }
            }
            lappend level_nodes $next
        }
        set depth [expr {[llength $level_nodes] - 1}]

        # Region drivers at the deepest level
        set inputs [dict create]
        set index 0
        foreach node [lindex $level_nodes end] {
            lassign $node id parent points
            set hub [centre_of $points]
            set buffer [place_clock_buffer [dict get $settings region] "${prefix}_region_$index" $hub]
            foreach point $points {
                move_load [lindex $point 2] [[$buffer findITerm X] getNet]
            }
            dict lappend at_height 1 [list $hub $hub [[$buffer findITerm X] getNet]]
            dict set inputs $id [list $hub [list [$buffer findITerm A]]]
            incr index
        }
        set stages 2

        # Star levels: each node drives each child from a buffer at its hub
        set repeat_over [expr {int([dict get $settings repeat_over] * $dbu)}]
        for {set level [expr {$depth - 1}]} {$level >= 0} {incr level -1} {
            set children [dict create]
            foreach node [lindex $level_nodes [expr {$level + 1}]] {
                dict lappend children [lindex $node 1] [lindex $node 0]
            }
            set long 0
            foreach node [lindex $level_nodes $level] {
                lassign $node id parent points
                lassign [centre_of $points] hx hy
                foreach child [dict get $children $id] {
                    lassign [lindex [dict get $inputs $child] 0] cx cy
                    if {abs($cx - $hx) + abs($cy - $hy) > $repeat_over} {
                        set long 1
                    }
                }
            }
            set next_inputs [dict create]
            set index 0
            foreach node [lindex $level_nodes $level] {
                lassign $node id parent points
                set hub [centre_of $points]
                set pins {}
                set children_here [dict get $children $id]
                set slot 0
                foreach child $children_here {
                    lassign [dict get $inputs $child] child_hub child_pins
                    set buffer [place_clock_buffer [dict get $settings star] "${prefix}_s${level}_$index" \
                        [hub_slot $hub $slot [llength $children_here] [dict get $settings star]]]
                    incr slot
                    incr index
                    set net [[$buffer findITerm X] getNet]
                    if {$long} {
                        lassign $child_hub cx cy
                        set middle [list [expr {($cx + [lindex $hub 0]) / 2}] [expr {($cy + [lindex $hub 1]) / 2}]]
                        set repeater [place_clock_buffer [dict get $settings star] "${prefix}_s${level}_$index" $middle]
                        incr index
                        [$repeater findITerm A] connect $net
                        dict lappend at_height [expr {$stages + 1}] [list $hub $middle $net]
                        set net [[$repeater findITerm X] getNet]
                        dict lappend at_height $stages [list $middle $child_hub $net]
                    } else {
                        dict lappend at_height $stages [list $hub $child_hub $net]
                    }
                    foreach pin $child_pins {
                        move_load $pin $net
                    }
                    lappend pins [$buffer findITerm A]
                }
                dict set next_inputs $id [list $hub $pins]
            }
            set inputs $next_inputs
            incr stages [expr {$long ? 2 : 1}]
            utl::report [format "%s star level %d: %d nodes%s" $prefix $level [llength [lindex $level_nodes $level]] \
                [expr {$long ? ", with repeaters" : ""}]]
        }

        # The source drives the root's buffers, through a repeater half way
        # when its driver is far from the root's hub
        lassign [dict get $inputs root] hub pins
        set driver [$source_net getFirstOutput]
        set net $source_net
        if {$driver ne "NULL"} {
            lassign [instance_centre [$driver getInst]] dx dy
            if {abs($dx - [lindex $hub 0]) + abs($dy - [lindex $hub 1]) > $repeat_over} {
                set middle [list [expr {($dx + [lindex $hub 0]) / 2}] [expr {($dy + [lindex $hub 1]) / 2}]]
                set repeater [place_clock_buffer [dict get $settings star] "${prefix}_root_repeater" $middle]
                [$repeater findITerm A] connect $source_net
                set net [[$repeater findITerm X] getNet]
                dict lappend at_height $stages [list $middle $hub $net]
                incr stages
            }
        }
        foreach pin $pins {
            move_load $pin $net
        }
        utl::report [format "%s: %d leaf buffers, %d regions at depth %d, %d stages" $prefix [llength $leaves] \
            [llength [lindex $level_nodes end]] $depth $stages]
    }

    # A clock gate joins the lowest net that passes within reach of it and
    # stands at least as high as the stages below the gate. Each stage that
    # it joins above that is made up by a buffer in series beside the gate,
    # so that its registers still see the stage count of the others. With no
    # net within reach, it joins the nearest net of its own height.
    set reach [expr {int([dict get $settings gate_reach] * $dbu)}]
    foreach item $lifted {
        lassign $item iterm height
        lassign [clock_load_point $iterm] x y
        set name [[$iterm getInst] getName]
        if {$height >= $stages} {
            if {$height > $stages} {
                utl::warn FLW 40 [format "%s: %s needs %d stages below its pin, the tree has %d; it stays on the source" $prefix $name $height $stages]
            }
            continue
        }
        set best ""
        set fallback ""
        for {set level $height} {$level < $stages && $best eq ""} {incr level} {
            if {![dict exists $at_height $level]} {
                continue
            }
            set nearest ""
            foreach candidate [dict get $at_height $level] {
                lassign $candidate start end net
                set distance [expr {min(abs([lindex $start 0] - $x) + abs([lindex $start 1] - $y), \
                                        abs([lindex $end 0] - $x) + abs([lindex $end 1] - $y))}]
                if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                    set point [expr {abs([lindex $start 0] - $x) + abs([lindex $start 1] - $y) <= $distance ? $start : $end}]
                    set nearest [list $net $distance $level $point]
                }
            }
            if {$nearest ne "" && [lindex $nearest 1] <= $reach} {
                set best $nearest
            } elseif {$fallback eq ""} {
                set fallback $nearest
            }
        }
        set repeated 0
        if {$best eq ""} {
            set best $fallback
            # Beyond reach of every net, the gate's wire gets a repeater
            # half way from the net's nearer end: in run r22 u_ab_gate and
            # u_vb_gate joined clk_stk_s1_4_net 394 and 390 um from its
            # nearer end, and their clock pins read 0.36 ns at
            # ss_100C_1v60 on sign-off's extraction (0.23 ns at
            # tt_025C_1v80), over the specification's 0.35 ns.
            lassign $best net distance level
            if {$distance > $reach} {
                set point [lindex $best 3]
                set middle [list [expr {([lindex $point 0] + $x) / 2}] [expr {([lindex $point 1] + $y) / 2}]]
                set buffer [place_clock_buffer [dict get $settings star] "${prefix}_gate_repeater_[regsub -all {[^A-Za-z0-9]} $name _]" $middle]
                [$buffer findITerm A] connect $net
                lset best 0 [[$buffer findITerm X] getNet]
                set repeated 1
            }
        }
        lassign $best net distance level
        for {set extra 0} {$extra < $level - $height} {incr extra} {
            set buffer [place_clock_buffer [dict get $settings star] "${prefix}_gate_${extra}_[regsub -all {[^A-Za-z0-9]} $name _]" [list $x $y]]
            [$buffer findITerm A] connect $net
            set net [[$buffer findITerm X] getNet]
        }
        move_load $iterm $net
        utl::report [format "%s: %s joins at height %d for %d, %.0f um from the net's nearer end, %d buffers in series%s" \
            $prefix $name $level $height [expr {double($distance) / $dbu}] [expr {$level - $height}] \
            [expr {$repeated ? ", through a repeater half way" : ""}]]
    }
    return $stages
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
        # Only drivers within 400 um of the multiplexer are taken, so that
        # the tap adds no long wire to a net of the tree.
        set mux_box [$mux getBBox]
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$mux_box xMin] - [$driver_box xMin]) + abs([$mux_box yMin] - [$driver_box yMin])}]
        if {$distance > 400 * [$block getDbUnitsPerMicron]} {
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
