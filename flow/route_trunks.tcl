# ============================================================================
# route_trunks.tcl   clock trunks routed alone, before every signal net
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
set_thread_count $route_thread_count

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Trunk nets
# ----------------------------------------------------------------------------

# The trunks carry the clock_trunk rule from the tree stage (cts.tcl). They
# are routed here on an empty layout, so that congestion never takes their
# rule or their layers away, and they keep their wires from here on: later
# global routing leaves them out and detailed routing finds them without
# guides, so no later stage reroutes them.
set trunks {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunks $net
    }
}
utl::report "Clock trunk nets: [llength $trunks]"

# ----------------------------------------------------------------------------
# Lower layers held to the pins
# ----------------------------------------------------------------------------

# Left to itself the router ran 24% of the trunk length on met1 to met3 in a
# trial on run r12's trees, where a hop on met3 saves two via stacks. While
# the trunks route, met1 to met3 are blocked everywhere except a window round
# each trunk pin, inside the reach that the routing layer check allows for a
# pin's via stack. With 1.0 um the router could not reach every pin in a
# trial (41 violations against the windows' edges), so the window is 1.5 um,
# and the tree stage keeps buffers that share a hub 3 um apart so that their
# windows do not merge (clock_tree.tcl).
set trunk_pin_window 1.5

# Windows round the pins of the trunk nets, grown by HALO (DBU)
proc trunk_windows {trunks halo} {
    set windows {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                set box [$pin getBBox]
                lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
    }
    return $windows
}

# The die less the windows, as vertical slabs between window edges, with
# equal neighbouring pieces merged
proc blocked_area {die windows} {
    lassign $die x0 y0 x1 y1
    set xs [list $x0 $x1]
    foreach box $windows {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $windows {
            if {[lindex $box 0] < $right && [lindex $box 2] > $left} {
                lappend spans [list [lindex $box 1] [lindex $box 3]]
            }
        }
        set y $y0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                lappend pieces [list $left $y $right $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y1} {
            lappend pieces [list $left $y $right $y1]
        }
    }
    set merged {}
    set open [dict create]
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece left low right high
        set key "$low $high"
        if {[dict exists $open $key] && [lindex [dict get $open $key] 2] == $left} {
            dict set open $key [list [lindex [dict get $open $key] 0] $low $right $high]
        } else {
            if {[dict exists $open $key]} {
                lappend merged [dict get $open $key]
            }
            dict set open $key $piece
        }
    }
    dict for {key piece} $open {
        lappend merged $piece
    }
    return $merged
}

# Obstructions on met1 to met3 over the die less the windows
proc block_lower_layers {trunks halo} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set windows [trunk_windows $trunks $halo]
    set pieces [blocked_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
    set obstructions {}
    foreach layer {met1 met2 met3} {
        foreach piece $pieces {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
        }
    }
    utl::report "Trunk pin windows: [llength $windows], [llength $pieces] blocked pieces a layer on met1 to met3"

    # Inside the windows, the pins of other nets are blocked on met1 and
    # met2 too, grown by the room of a via, so that no trunk wire covers
    # the access point that the signal router needs later: run r15's
    # detailed routing stopped on 16 pins without one (DRT-1231), leaf
    # buffer outputs beside their trunk input and pins of neighbouring
    # cells.
    set dbu [$block getDbUnitsPerMicron]
    set room [expr {int(0.3 * $dbu)}]
    set bucket [expr {10 * $dbu}]
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                dict lappend cells "$bx $by" $inst
            }
        }
    }
    set trunk_names [dict create]
    foreach net $trunks {
        dict set trunk_names [$net getName] 1
    }
    set guarded [dict create]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                if {![dict exists $cells "$bx $by"]} {
                    continue
                }
                foreach inst [dict get $cells "$bx $by"] {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net isSpecial] || [dict exists $trunk_names [$net getName]]} {
                            continue
                        }
                        set box [$iterm getBBox]
                        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                            continue
                        }
                        dict set guarded "[$inst getName]/[[$iterm getMTerm] getName]" \
                            [list [expr {[$box xMin] - $room}] [expr {[$box yMin] - $room}] \
                                  [expr {[$box xMax] + $room}] [expr {[$box yMax] + $room}]]
                    }
                }
            }
        }
    }
    dict for {name box} $guarded {
        foreach layer {met1 met2} {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        }
    }
    utl::report "Other nets' pins guarded inside the windows: [dict size $guarded]"
    return $obstructions
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# The trunks are never routed again, so their antennas are answered here, by
# construction. A long met4 run to a single gate broke the side-area ratio on
# nine trunks of run r15b (590 to 960 against 400) and five of run r15a (up
# to 2,924, on the ras_clk port net). Mending them after the routing failed
# both ways it was tried: repair_antennas stopped on a signal 11 in this
# session, where the global router knows only the trunks, and diodes added
# to the routed trunks and routed again left 35 violations (run r15b). So every
# load pin of a trunk net that spans more than 300 um gets a diode beside the
# side of its cell nearer the pin before the trunks are routed, and the
# router joins it to the pin inside the pin's window, on met1. Pins still
# over the ratio after the routing get diodes in a new session (below).
# Gate pins over the antenna ratio in a check_antennas report, each with the
# largest partial ratio over its limit
proc antenna_pins {report} {
    set pins {}
    set handle [open $report]
    set pin ""
    set ratio 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
            set ratio $value
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            if {![dict exists $pins $pin] || [dict get $pins $pin] < $ratio} {
                dict set pins $pin $ratio
            }
        }
    }
    close $handle
    return $pins
}

set antenna_diode sky130_fd_sc_hd__diode_2
set diode_span 300
set diode_master [[ord::get_db] findMaster $antenna_diode]
set added 0
foreach net $trunks {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $diode_span * $dbu} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set left [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$box xMin] + [$box xMax]) / 2}]
        set diode [odb::dbInst_create $block $diode_master "trunk_antenna_$added"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation [expr {$left ? [$box xMin] - [$diode_master getWidth] : [$box xMax]}] [$box yMin]
        $diode setPlacementStatus PLACED
        incr added
    }
}

# Gate pins that an earlier session of this stage found over the ratio get
# one diode more than their ratio calls for, at 2,000 a diode.
set pins_file $::env(TRUNK_ANTENNA_PINS)
if {[file exists $pins_file]} {
    set handle [open $pins_file]
    foreach {pin ratio} [read $handle] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL"} {
            utl::error FLW 52 "$pins_file names pin $pin, which is not in the block"
        }
        set box [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set left [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$box xMin] + [$box xMax]) / 2}]
        for {set count 0} {$count <= int(ceil($ratio / 2000.0))} {incr count} {
            set diode [odb::dbInst_create $block $diode_master "trunk_antenna_$added"]
            [$diode findITerm DIODE] connect [$iterm getNet]
            set x [expr {$left ? [$box xMin] - ($count + 1) * [$diode_master getWidth] : [$box xMax] + $count * [$diode_master getWidth]}]
            $diode setLocation $x [$box yMin]
            $diode setPlacementStatus PLACED
            incr added
        }
    }
    close $handle
}
# The diodes are legalized with the padding that the later stages check
# (run r15's first global routing stopped on 98 cells that abutted them).
set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
utl::report "Trunk antenna diodes: $added, at the loads of trunk nets over $diode_span um and at the pins of $pins_file"

set window [expr {int($trunk_pin_window * $dbu)}]
set obstructions [block_lower_layers $trunks $window]

# ----------------------------------------------------------------------------
# Global and detailed routing of the trunks
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer

proc route_trunk_nets {trunks} {
    global report_dir route_end_iteration
    foreach net $trunks {
        grt::add_net_to_route $net
    }
    global_route -congestion_iterations 20 -allow_congestion -verbose \
        -congestion_report_file $report_dir/5_0_trunks_congestion.rpt
    detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
        -output_drc $report_dir/5_0_trunks_drc.rpt
}

route_trunk_nets $trunks
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# A trunk that the router or the antenna check leaves in a violation stays
# so, since no later stage routes it; the counts are printed and the reports
# kept for the run's record.
set handle [open $report_dir/5_0_trunks_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set antenna_nets [check_antennas -report_file $report_dir/5_0_trunks_antenna.rpt]
utl::report "Trunk routing: $violations router violations, $antenna_nets antenna nets"

# Diodes cannot be wired into trunks once routed in this session (section
# above), so the pins over the ratio are written out and the stage starts a
# new session from the tree stage's database, which puts diodes at them and
# routes the trunks again (the Makefile runs up to three sessions).
if {$antenna_nets > 0 && $::env(TRUNK_SESSION) < 3} {
    set handle [open $pins_file a]
    dict for {pin ratio} [antenna_pins $report_dir/5_0_trunks_antenna.rpt] {
        puts $handle "$pin $ratio"
    }
    close $handle
    utl::report "Trunk session $::env(TRUNK_SESSION): antenna pins written to $pins_file, routing again"
    exit 3
}

# ----------------------------------------------------------------------------
# Trunks kept
# ----------------------------------------------------------------------------

# Without guides the later routers leave a trunk's wires as they are, and the
# resizer leaves its nets alone. Every cell with a pin on a trunk is locked,
# since a move would part it from the trunk's wire; the incremental global
# router also stopped on a signal 11 when the legalizer moved a cell of a
# net that it does not route. The cells themselves are not marked
# do-not-touch: repair_design then stopped (RSZ-3006) on the enable net of a
# clock gate, which it could not buffer (run r15's first global routing).
set locked 0
foreach net $trunks {
    $net clearGuides
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
}
utl::report "Cells on the trunks locked: $locked"

write_db $::env(OUT_DB)
