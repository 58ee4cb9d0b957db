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
    return $obstructions
}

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

route_trunk_nets $trunks

# The trunks are never routed again, so their antennas are mended here. A
# long met4 run to a single gate broke the side-area ratio on five trunks of
# run r15a (up to 2,924 against 400, on the ras_clk port net). repair_antennas
# stopped on a signal 11 in this session, where the global router knows only
# the trunks, and diodes added to the routed trunks were not wired by the
# detailed router, which kept the trunks' wires (a trial). So each gate pin
# over the ratio gets diodes of its own beside the side of its cell nearer
# the pin, one for every 2,000 of the ratio, and the trunks are routed again
# from nothing with the diodes' pins in the windows.
set antenna_diode sky130_fd_sc_hd__diode_2
set diode_master [[ord::get_db] findMaster $antenna_diode]
set round 0
while {[check_antennas -report_file $report_dir/5_0_trunks_antenna_$round.rpt] && $round < 2} {
    set pins [antenna_pins $report_dir/5_0_trunks_antenna_$round.rpt]
    incr round
    set added 0
    dict for {pin ratio} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL"} {
            utl::error FLW 52 "antenna report names pin $pin, which is not in the block"
        }
        set box [[$iterm getInst] getBBox]
        set pin_box [$iterm getBBox]
        set left [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < ([$box xMin] + [$box xMax]) / 2}]
        for {set count 0} {$count < int(ceil($ratio / 2000.0))} {incr count} {
            set diode [odb::dbInst_create $block $diode_master "trunk_antenna_${round}_$added"]
            [$diode findITerm DIODE] connect [$iterm getNet]
            set width [$diode_master getWidth]
            set x [expr {$left ? [$box xMin] - ($count + 1) * $width : [$box xMax] + $count * $width}]
            $diode setLocation $x [$box yMin]
            $diode setPlacementStatus PLACED
            incr added
        }
    }
    utl::report "Trunk antenna round $round: $added diodes at [dict size $pins] pins, trunks routed again"
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    detailed_placement
    foreach net $trunks {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
    }
    set obstructions [block_lower_layers $trunks $window]
    route_trunk_nets $trunks
}
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# A trunk that the router or the antenna check leaves in a violation would
# stay so, since no later stage routes it.
set violations 0
set handle [open $report_dir/5_0_trunks_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0 || [check_antennas -report_file $report_dir/5_0_trunks_antenna_final.rpt]} {
    utl::error FLW 50 "trunk routing left $violations router violations or antenna nets (reports in $report_dir)"
}

# ----------------------------------------------------------------------------
# Trunks kept
# ----------------------------------------------------------------------------

# Without guides the later routers leave a trunk's wires as they are, and the
# resizer leaves its buffers' nets alone. Every cell with a pin on a trunk is
# locked and marked do-not-touch, since a move or a new size would part it
# from the trunk's wire; the incremental global router also stopped on a
# signal 11 when the legalizer moved a cell of a net that it does not route.
set locked 0
foreach net $trunks {
    $net clearGuides
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
}
utl::report "Cells on the trunks locked: $locked"

write_db $::env(OUT_DB)
