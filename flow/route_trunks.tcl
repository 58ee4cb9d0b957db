# ============================================================================
# route_trunks.tcl   clock trunks routed alone, before every signal net
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# The trunks route in groups, a session each, because a second global or
# detailed routing in one session is unreliable here: a second global_route
# stopped on a signal 11, and a second detailed_route multiplied its
# violations. The state file holds the round, the group that this session
# routes, the database that it starts from and the groups' nets. The first
# session of a round starts from the tree stage's database, and every later
# one from the previous group's.
#
# A stop at any moment must leave a state that the next session can start
# from (scripts/trunk_route), so every file is written under a temporary
# name, flushed to disk and renamed. Each group's database has a name of its
# own, and the one before it is deleted only once the state names the new
# one.
set state_file $::env(TRUNK_STATE)
set group_db   $::env(TRUNK_GROUP_DB)
set pins_file  $::env(TRUNK_ANTENNA_PINS)
if {[file exists $state_file]} {
    set handle [open $state_file]
    set state [read $handle]
    close $handle
} else {
    set state {round 1 group 1}
}
set round [dict get $state round]
set group [dict get $state group]

proc save_state {state} {
    set handle [open $::state_file.tmp w]
    puts $handle $state
    close $handle
    exec sync $::state_file.tmp
    file rename -force $::state_file.tmp $::state_file
}

# Database written to NAME by way of a temporary file
proc write_db_safely {name} {
    set temporary [file rootname $name].tmp.odb
    write_db $temporary
    exec sync $temporary
    file rename -force $temporary $name
}

# Database of the groups routed before GROUP
proc group_db_name {group} {
    return "[file rootname $::group_db]_$group.odb"
}

if {$group == 1} {
    read_db $::env(IN_DB)
} else {
    read_db [dict get $state database]
}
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
# guides, so no later stage reroutes them unless a violation involves them.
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

# Two pins of one trunk 2 to 3 um apart (two hub buffer inputs in
# neighbouring rows, or a diode and its gate) have windows that overlap, and
# the router joined them on met2 or met3 by a wire that ran more than 2.0 um
# past either pin, off the trunk layers for the routing layer check. The
# windows of pins more than 1.5 um apart are therefore cut apart halfway
# between the pins, so that each pin rises on its own and they meet on met4.
set window_split_distance 1.5
set window_split_strip    0.3

# Windows of NETS grown by HALO, with the windows of two pins of one net
# that stand more than APART from each other cut apart by a blocked STRIP
# halfway between them, all in DBU
proc split_windows {nets halo apart strip} {
    set windows {}
    foreach net $nets {
        set pins [trunk_windows [list $net] 0]
        set boxes [trunk_windows [list $net] $halo]
        for {set i 0} {$i < [llength $pins]} {incr i} {
            lassign [lindex $pins $i] ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < [llength $pins]} {incr j} {
                lassign [lindex $pins $j] bx0 by0 bx1 by1
                set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
                set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
                if {max($dx, $dy) <= $apart || max($dx, $dy) >= 2 * $halo} {
                    continue
                }
                # Cut across the axis on which the pins stand further apart
                if {$dx >= $dy} {
                    set low 0
                    set high 2
                } else {
                    set low 1
                    set high 3
                }
                if {[lindex $pins $i $high] <= [lindex $pins $j $low]} {
                    set first $i
                    set second $j
                } else {
                    set first $j
                    set second $i
                }
                set cut [expr {([lindex $pins $first $high] + [lindex $pins $second $low]) / 2}]
                lset boxes $first $high [expr {min([lindex $boxes $first $high], $cut - $strip / 2)}]
                lset boxes $second $low [expr {max([lindex $boxes $second $low], $cut + $strip / 2)}]
            }
        }
        lappend windows {*}$boxes
    }
    return $windows
}

# The die less the windows, as vertical slabs between window edges, with
# equal neighbouring pieces merged
proc blocked_area {die windows} {
    lassign $die x0 y0 x1 y1
    set xs [list $x0 $x1]
    set starts [dict create]
    foreach box $windows {
        lappend xs [lindex $box 0] [lindex $box 2]
        dict lappend starts [lindex $box 0] $box
    }
    set xs [lsort -integer -unique $xs]
    set pieces {}
    set active {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set kept {}
        foreach box $active {
            if {[lindex $box 2] > $left} {
                lappend kept $box
            }
        }
        set active $kept
        if {[dict exists $starts $left]} {
            lappend active {*}[dict get $starts $left]
        }
        set spans {}
        foreach box $active {
            lappend spans [list [lindex $box 1] [lindex $box 3]]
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

# The shapes of an instance pin in the block's coordinates, each as
# {layer x0 y0 x1 y1}; rows hold cells in R0, MX, MY and R180 only
proc pin_shapes {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            set px0 [$box xMin]
            set py0 [$box yMin]
            set px1 [$box xMax]
            set py1 [$box yMax]
            switch $orient {
                R0   { set rect [list [expr {$x0 + $px0}] [expr {$y0 + $py0}] [expr {$x0 + $px1}] [expr {$y0 + $py1}]] }
                MX   { set rect [list [expr {$x0 + $px0}] [expr {$y0 + $h - $py1}] [expr {$x0 + $px1}] [expr {$y0 + $h - $py0}]] }
                MY   { set rect [list [expr {$x0 + $w - $px1}] [expr {$y0 + $py0}] [expr {$x0 + $w - $px0}] [expr {$y0 + $py1}]] }
                R180 { set rect [list [expr {$x0 + $w - $px1}] [expr {$y0 + $h - $py1}] [expr {$x0 + $w - $px0}] [expr {$y0 + $h - $py0}]] }
                default { utl::error FLW 53 "[$inst getName] has orientation $orient" }
            }
            lappend shapes [list [$layer getName] {*}$rect]
        }
    }
    return $shapes
}

# The steps of a wire (wire_steps) and the wire types of the trunks
# (set_trunk_wire_type), with obstructions over the fixed trunks' shapes on
# met4 and met5, are those of the later routers.
source [file join [file dirname [info script]] trunk_wires.tcl]

# Shapes on met1 to met3 of the wires and pins of NETS, by layer, each grown
# by the spacing that the router keeps to a blockage
proc wire_holes {nets} {
    set tech [[ord::get_db] getTech]
    set wide [[ord::get_db_block] getDieArea]
    set wide [expr {max([$wide dx], [$wide dy])}]
    set holes [dict create met1 {} met2 {} met3 {}]
    set shapes {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lappend shapes {*}[pin_shapes $iterm]
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set piece [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
                }
            }
        }

        # Minimum-area patches
        foreach step [wire_steps $wire] {
            switch [lindex $step 0] {
                point {
                    lassign $step kind x y
                }
                rect {
                    lassign $step kind layer dx0 dy0 dx1 dy1
                    lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                }
            }
        }
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[dict exists $holes $layer]} {
            set room [[$tech findLayer $layer] getSpacing $wide $wide]
            dict lappend holes $layer [list [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}]]
        }
    }
    return $holes
}

# Obstructions on met1 to met3 over the die less the windows of NETS and the
# wires of ROUTED, over the pins of other nets inside the windows, and over
# the pins of LATER on met3 and met4
proc block_lower_layers {nets routed later halo} {
    global window_split_distance window_split_strip
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set windows [split_windows $nets $halo [expr {int($window_split_distance * $dbu)}] [expr {int($window_split_strip * $dbu)}]]

    # The trunks of earlier groups keep their wires in what were their
    # windows, and the blockage leaves room round those wires, since the
    # router cannot mend a wire that it does not route (8,400 violations
    # against them in a trial with their windows blocked whole). The room
    # is the wide-metal spacing (0.28 um on met1 and met2, 0.40 um on met3),
    # because the router takes a blockage for wide metal, and it covers the
    # router's minimum-area patches too. After the first iteration, 2,059
    # violations against the blockage were left with the minimum spacing,
    # and 376 with the patches left out.
    set holes [wire_holes $routed]
    set obstructions {}
    set counts {}
    foreach layer {met1 met2 met3} {
        set pieces [blocked_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [concat $windows [dict get $holes $layer]]]
        foreach piece $pieces {
            lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
        }
        lappend counts [llength $pieces]
    }
    utl::report "Trunk pin windows: [llength $windows], [join $counts {, }] blocked pieces on met1, met2 and met3, [llength [concat {*}[dict values $holes]]] shapes of earlier groups left clear"

    # Inside the windows, the pins of other nets are blocked on met1 and
    # met2 too, grown by the room of a via, so that no trunk wire covers
    # the access point that the signal router needs later: run r15's
    # detailed routing stopped on 16 pins without one (DRT-1231), leaf
    # buffer outputs beside their trunk input and pins of neighbouring
    # cells. Each shape of a pin is blocked, not the box round the pin:
    # in run r15c the box of the ras_clk multiplexer's select pin, which
    # wraps round its two data pins, covered both trunk pins (4 of its 6
    # trunk violations). The room, 0.2 um, is the met1 landing's overhang
    # of an li1 pin (0.06 um) and met1's spacing (0.14 um). The pins of
    # trunks that a later group routes are guarded too, and on met3 and
    # met4 wherever they stand, so that their via stacks have room: in a
    # trial a trunk of the first group ran its met4 over the input pin of
    # its own driver, and the trunk on that pin was left with three met4
    # spacing violations. The pins of earlier groups are not guarded,
    # since their wires already stand on them.
    set room [expr {int(0.2 * $dbu)}]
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
    set free_names [dict create]
    foreach net [concat $nets $routed] {
        dict set free_names [$net getName] 1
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
                        if {$net eq "NULL" || [$net isSpecial] || [dict exists $free_names [$net getName]]} {
                            continue
                        }
                        set box [$iterm getBBox]
                        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                            continue
                        }
                        set boxes {}
                        foreach shape [pin_shapes $iterm] {
                            lassign $shape layer sx0 sy0 sx1 sy1
                            lappend boxes [list [expr {$sx0 - $room}] [expr {$sy0 - $room}] \
                                                [expr {$sx1 + $room}] [expr {$sy1 + $room}]]
                        }
                        dict set guarded "[$inst getName]/[[$iterm getMTerm] getName]" [list {met1 met2} $boxes]
                    }
                }
            }
        }
    }
    set shapes 0
    foreach net $later {
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set boxes {}
            foreach shape [pin_shapes $iterm] {
                lassign $shape layer sx0 sy0 sx1 sy1
                lappend boxes [list [expr {$sx0 - $room}] [expr {$sy0 - $room}] \
                                    [expr {$sx1 + $room}] [expr {$sy1 + $room}]]
            }
            set layers {met3 met4}
            if {[dict exists $guarded $name]} {
                set layers {met1 met2 met3 met4}
            }
            dict set guarded $name [list $layers $boxes]
        }
    }
    # SRAM pins of other nets are guarded on met4 by 2.0 um, the room of a
    # via3 landing below the pin and the trunk rule's spacing. In run r21 a
    # met4 trunk (clk_stk_s1_11_net) ran beside the din0[18] pin of an
    # output-buffer macro, and the signal router was left with four met4
    # spacing violations there through the ECO.
    set macro_room [expr {int(2.0 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $free_names [$net getName]]} {
                continue
            }
            set boxes {}
            foreach shape [pin_shapes $iterm] {
                lassign $shape layer sx0 sy0 sx1 sy1
                if {$layer eq "met4"} {
                    lappend boxes [list [expr {$sx0 - $macro_room}] [expr {$sy0 - $macro_room}] \
                                        [expr {$sx1 + $macro_room}] [expr {$sy1 + $macro_room}]]
                }
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[llength $boxes] && ![dict exists $guarded $name]} {
                dict set guarded $name [list met4 $boxes]
            }
        }
    }

    # The met5 supply straps are guarded by 0.8 um, half the difference
    # between the trunk rule's width (3.2 um) and the layer's default
    # (1.6 um). Beside a strap the router placed a trunk's short met5 runs
    # as if they were drawn at the default width: in run r23's trunk stage
    # clk_u_ob_read_gate_u_icg_s0_0_net ran 3.9 um of met5 1.56 um from a
    # VGND strap, and clk_stk_s3_40_net ended a 0.7 um met5 stub, whose end
    # reaches out by the rule's half-width, 1.56 um from a VPWR strap,
    # where the layer's spacing is 1.6 um; both came back in the same place
    # when drawn again (runs/r23_trunks.rst). A wire at the default width
    # that keeps the spacing to the guard keeps it to the strap at the
    # trunk rule's width.
    set strap_room [expr {int(0.8 * $dbu)}]
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
                    continue
                }
                lappend obstructions [odb::dbObstruction_create $block [$sbox getTechLayer] \
                    [expr {[$sbox xMin] - $strap_room}] [expr {[$sbox yMin] - $strap_room}] \
                    [expr {[$sbox xMax] + $strap_room}] [expr {[$sbox yMax] + $strap_room}]]
                incr straps
            }
        }
    }
    utl::report "Supply straps on met5 guarded by [expr {$strap_room / double($dbu)}] um: $straps"

    # The met5 shapes of the trunks routed already are guarded by the same
    # 0.8 um, for the same reason: in run r21 a trunk drawn again beside a
    # fixed one came back 1.4 um from it on met5, where 1.6 um is needed
    # (FLW-0063). They are obstructions at their drawn size already
    # (set_trunk_wire_type).
    set guarded_shapes 0
    foreach shape [trunk_layer_shapes $routed] {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {[$layer getName] ne "met5"} {
            continue
        }
        lappend obstructions [odb::dbObstruction_create $block $layer \
            [expr {$sx0 - $strap_room}] [expr {$sy0 - $strap_room}] [expr {$sx1 + $strap_room}] [expr {$sy1 + $strap_room}]]
        incr guarded_shapes
    }
    utl::report "Met5 shapes of the trunks routed already guarded by [expr {$strap_room / double($dbu)}] um: $guarded_shapes"

    dict for {name guard} $guarded {
        lassign $guard layers boxes
        foreach box $boxes {
            foreach layer $layers {
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
            }
            incr shapes
        }
    }
    utl::report "Pins guarded, of other nets inside the windows and of later groups: [dict size $guarded], $shapes pin shapes"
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
# over the ratio after the routing get diodes in a new round (below).

# Diodes and cell moves are made in the first session of a round, and the
# later sessions find them in the previous group's database.
if {$group == 1} {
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

    # Gate pins that an earlier round of this stage found over the ratio get
    # one diode more than their ratio calls for, at 2,000 a diode.
    if {[file exists $pins_file]} {
        set handle [open $pins_file]
        # Read line by line, not as a list, which would drop the backslashes
        # of escaped names such as u_async_fifo.g_entry\[1\].u_write_gate.u_icg/CLK
        foreach line [split [read $handle] "\n"] {
            if {![regexp {^(\S+)\s+(\S+)\s+\d+$} $line -> pin ratio]} {
                continue
            }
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
}

# ----------------------------------------------------------------------------
# Trunk cells clear of the met4 straps
# ----------------------------------------------------------------------------

# A via stack from a pin under or beside a met4 strap has no room to reach
# the trunk layers. The tree stage moves its buffers 2 um clear of the
# straps (cts.tcl), but its repair legalizes them again: in run r15c a leaf
# buffer stood under a VGND strap and a diode of this stage beside a VPWR
# strap, the two met4 spacing violations that its trunk routing left. Every
# movable cell with a pin on a trunk is moved clear here, to the nearer
# side where the sites are free of fixed cells, and held while the
# neighbours are legalized round it.
set strap_clearance [expr {int(2.0 * $dbu)}]

proc met4_straps {} {
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $straps
}

# Whether box {x0 y0 x1 y1} lies within CLEARANCE of a strap
proc near_strap {box straps clearance} {
    lassign $box x0 y0 x1 y1
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$y1 > $sy0 && $y0 < $sy1 && $x1 > $sx0 - $clearance && $x0 < $sx1 + $clearance} {
            return 1
        }
    }
    return 0
}

proc clear_trunk_cells_of_straps {trunks clearance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps [met4_straps]
    set bucket [expr {10 * $dbu}]
    global place_pad_left place_pad_right
    # Row pieces by their bottom edge (rows are cut at the macros)
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    # Cells that do not move: fixed, locked and macros
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
            for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
                dict lappend held "$bx $by" $rect
            }
        }
    }
    set moved {}
    set seen [dict create]
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            dict set seen [$inst getName] 1
            set box [$inst getBBox]
            set y0 [$box yMin]
            set y1 [$box yMax]
            set width [expr {[$box xMax] - [$box xMin]}]
            if {![near_strap [list [$box xMin] $y0 [$box xMax] $y1] $straps $clearance] || ![dict exists $rows $y0]} {
                continue
            }
            set piece ""
            foreach candidate [dict get $rows $y0] {
                if {[lindex $candidate 0] <= [$box xMin] && [lindex $candidate 1] >= [$box xMax]} {
                    set piece $candidate
                }
            }
            if {$piece eq ""} {
                continue
            }
            lassign $piece row_x0 row_x1 site
            # The placement padding is kept to the held cells on both sides
            set pad [expr {($place_pad_left + $place_pad_right) * $site}]
            # Candidate left edges, nearest first, stepping a site at a time
            # away from the cell's place on either side
            set candidates {}
            for {set step 1} {$step <= 200} {incr step} {
                foreach sign {-1 1} {
                    set x [expr {$row_x0 + (([$box xMin] - $row_x0) / $site + $sign * $step) * $site}]
                    lappend candidates $x
                }
            }
            set target ""
            foreach x $candidates {
                set rect [list $x $y0 [expr {$x + $width}] $y1]
                if {$x - $pad < $row_x0 || $x + $width + $pad > $row_x1 || [near_strap $rect $straps $clearance]} {
                    continue
                }
                set clash 0
                for {set bx [expr {($x - $pad) / $bucket}]} {$bx <= ($x + $width + $pad) / $bucket && !$clash} {incr bx} {
                    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket && !$clash} {incr by} {
                        if {![dict exists $held "$bx $by"]} {
                            continue
                        }
                        foreach other [dict get $held "$bx $by"] {
                            lassign $other ox0 oy0 ox1 oy1
                            if {$x - $pad < $ox1 && $x + $width + $pad > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
                                set clash 1
                                break
                            }
                        }
                    }
                }
                if {!$clash} {
                    set target $x
                    break
                }
            }
            if {$target eq ""} {
                utl::warn FLW 54 "[$inst getName] stays within [expr {double($clearance) / $dbu}] um of a met4 strap: no free sites within 200 of it"
                continue
            }
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {$lx + $target - [$box xMin]}] $ly
            $inst setPlacementStatus LOCKED
            lappend moved $inst
            set rect [list $target $y0 [expr {$target + $width}] $y1]
            for {set bx [expr {$target / $bucket}]} {$bx <= ($target + $width) / $bucket} {incr bx} {
                for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                    dict lappend held "$bx $by" $rect
                }
            }
        }
    }
    return $moved
}

if {$group == 1} {
    set moved [clear_trunk_cells_of_straps $trunks $strap_clearance]
    detailed_placement
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    set near 0
    set straps [met4_straps]
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            if {![[[$iterm getInst] getMaster] isBlock] && [near_strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $straps $strap_clearance]} {
                incr near
            }
        }
    }
    utl::report "Trunk cells moved clear of the met4 straps: [llength $moved]; trunk pins still within [expr {double($strap_clearance) / $dbu}] um of one: $near"
    check_placement -verbose
    utl::report "Trunk antenna diodes: $added, at the loads of trunk nets over $diode_span um and at the pins of $pins_file"
}

# ----------------------------------------------------------------------------
# Trunk groups
# ----------------------------------------------------------------------------

# With every window open at once, a trunk at a hub rose through the window
# of a neighbouring trunk's pin, beyond the reach that the routing layer
# check allows a pin's stub (1,061 such shapes in a trial, trunk figure
# 96.74%). The trunks are therefore routed in groups, with only the windows
# of the group in hand open. Two trunks share a group only when each window
# of one stands a global routing cell (6.9 um) or more from each window of
# the other, in x or in y, so that no gcell holds windows of two trunks of
# a group. The groups are a greedy colouring of the conflicts, the most
# conflicted trunks first.
set trunk_group_distance 6.9

# Names of the trunk nets in groups, the windows (grown by HALO) of any two
# nets of a group at least DISTANCE apart, both in DBU
proc trunk_groups {trunks halo distance} {
    set bucket [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set cells [dict create]
    set conflicts [dict create]
    foreach net $trunks {
        set name [$net getName]
        dict set conflicts $name {}
        foreach box [trunk_windows [list $net] $halo] {
            lassign $box x0 y0 x1 y1
            for {set bx [expr {($x0 - $distance) / $bucket}]} {$bx <= ($x1 + $distance) / $bucket} {incr bx} {
                for {set by [expr {($y0 - $distance) / $bucket}]} {$by <= ($y1 + $distance) / $bucket} {incr by} {
                    dict lappend cells "$bx $by" [list $name $box]
                }
            }
        }
    }
    dict for {key entries} $cells {
        set count [llength $entries]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $entries $i] name box
            lassign $box ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $entries $j] other other_box
                lassign $other_box bx0 by0 bx1 by1
                if {$other ne $name && max($bx0 - $ax1, $ax0 - $bx1) < $distance && max($by0 - $ay1, $ay0 - $by1) < $distance} {
                    dict lappend conflicts $name $other
                    dict lappend conflicts $other $name
                }
            }
        }
    }
    set order {}
    dict for {name others} $conflicts {
        dict set conflicts $name [lsort -unique $others]
        lappend order [list $name [llength [dict get $conflicts $name]]]
    }
    set colours [dict create]
    set groups {}
    foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $order]] {
        set name [lindex $entry 0]
        set taken {}
        foreach other [dict get $conflicts $name] {
            if {[dict exists $colours $other]} {
                lappend taken [dict get $colours $other]
            }
        }
        set colour 0
        while {$colour in $taken} {
            incr colour
        }
        dict set colours $name $colour
        if {$colour == [llength $groups]} {
            lappend groups {}
        }
        lset groups $colour end+1 $name
    }
    return $groups
}

set window [expr {int($trunk_pin_window * $dbu)}]
if {$group == 1} {
    set groups [trunk_groups $trunks $window [expr {int($trunk_group_distance * $dbu)}]]
    dict set state groups $groups
    dict set state violations {}
    dict set state redraw {}
    dict set state redraw_groups {}
    set redraw_groups {}
    set sizes {}
    foreach nets $groups {
        lappend sizes [llength $nets]
    }
    utl::report "Trunk groups, round $round: [llength $groups], of [join $sizes {, }] nets"
} else {
    # The database must hold exactly the wires of the earlier groups. The
    # session after the last group, if any, draws trunks again (below).
    set groups [dict get $state groups]
    set redraw_groups {}
    if {[dict exists $state redraw_groups]} {
        set redraw_groups [dict get $state redraw_groups]
    }
    set last [expr {[llength $groups] + [llength $redraw_groups]}]
    if {$group > $last || [llength [concat {*}$groups]] != [llength $trunks]} {
        utl::error FLW 55 "$state_file does not fit the database: group $group, [llength [concat {*}$groups]] of [llength $trunks] trunks in its groups"
    }
    for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach name [lindex $groups $index] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
                utl::error FLW 56 "$state_file names $name, which is not a trunk of [dict get $state database]"
            }
            # In the sessions that draw trunks again, every trunk is routed
            # but those drawn again in this and later sessions of them
            set routed [expr {$index < $group - 1}]
            if {$group > [llength $groups] + 1 && $name in [concat {*}$redraw_groups]} {
                set routed [expr {$name in [concat {*}[lrange $redraw_groups 0 [expr {$group - [llength $groups] - 2}]]]}]
            }
            if {([$net getWire] ne "NULL") != $routed} {
                utl::error FLW 57 "Trunk $name of group [expr {$index + 1}] is [expr {[$net getWire] eq "NULL" ? "not routed" : "routed"}] in [dict get $state database] before group $group"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Global and detailed routing of the group
# ----------------------------------------------------------------------------

# A trunk that a group leaves in a violation with another trunk is drawn
# again after the last group, in a session of its own, with every other
# trunk fixed. No trunk pin is guarded then, since every other trunk
# already stands on its pins. In a trial on run r17's trees, a trunk of
# the second group ran its met4 round three sides of an input pin of the
# third group, under a met5 strap, and the guard of the buffer's output pin
# (fourth group) closed the fourth side, so the trunk of the input pin was
# left with a met4 short. Larger guards on met3 and met4 (1.0 um round the
# later groups' pins) left the first group with six shorts to the met4
# straps and 42 violations against the guards instead.
#
# The trunks drawn again are drawn in groups of their own, a session each,
# as the first drawing is: in run r23 the 14 trunks drawn again in one
# session rose through each other's pin windows, and left 15 shapes on met1
# to met3 beyond 2.0 um of their own pins (trunk figure 99.96%), all on
# trunks drawn again (clk_stk_s0_5_net rose through the window of the
# output pin of its load clk_stk_s1_9). The first of these sessions takes
# away the wires of all of them.
set redraw [dict get $state redraw]
if {$group <= [llength $groups]} {
    set group_names [lindex $groups [expr {$group - 1}]]
    set routed_names [concat {*}[lrange $groups 0 [expr {$group - 2}]]]
    set later_names [concat {*}[lrange $groups $group end]]
} else {
    set redraw_index [expr {$group - [llength $groups] - 1}]
    set group_names [lindex $redraw_groups $redraw_index]
    set routed_names {}
    foreach name [concat {*}$groups] {
        if {$name ni $redraw} {
            lappend routed_names $name
        }
    }
    lappend routed_names {*}[concat {*}[lrange $redraw_groups 0 [expr {$redraw_index - 1}]]]
    set later_names [concat {*}[lrange $redraw_groups [expr {$redraw_index + 1}] end]]
    if {$redraw_index == 0} {
        foreach name $redraw {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
    }
}
set group_nets {}
foreach name $group_names {
    lappend group_nets [$block findNet $name]
}
set window_count [llength [trunk_windows $group_nets $window]]

# The detailed router rips up and redraws a net without guides that takes
# part in a violation. In a trial, trunks of the first group redrawn so in
# the second group's session ran through that group's open windows, and one
# was left open (DRT-0206 in the third session). The router leaves FIXED
# wires alone, so the earlier groups' wires are FIXED while a group routes.
# Marking the nets do-not-touch, or FIXED as whole nets, did not hold them.
set routed_nets {}
foreach name $routed_names {
    lappend routed_nets [$block findNet $name]
}
set_trunk_wire_type $routed_nets FIXED
set later_nets {}
foreach name $later_names {
    lappend later_nets [$block findNet $name]
}
set obstructions [block_lower_layers $group_nets $routed_nets $later_nets $window]

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
foreach net $group_nets {
    grt::add_net_to_route $net
}
set drc_report $report_dir/5_0_trunks_group${group}_drc.rpt
file delete $drc_report
global_route -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_0_trunks_group${group}_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $drc_report
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
set_trunk_wire_type $routed_nets ROUTED

# A trunk that the router or the antenna check leaves in a violation stays
# so, since no later stage routes it; the counts are printed and the reports
# kept for the run's record.
# Violations against the blockages of this stage alone (the lower layers
# outside the windows, other nets' pins) are counted apart: the blockages
# are gone once the trunks are routed, and a guard's room is more than the
# spacing that the pin under it needs. The violations of a trunk that is
# drawn again are counted in that session instead.
if {![file exists $drc_report]} {
    utl::error FLW 58 "Detailed routing of trunk group $group wrote no report $drc_report"
}
set found {}
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set names [lsort -unique [regsub -all {net:} [regexp -all -inline {net:\S+} $sources] ""]]
        set trunk_names {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
                lappend trunk_names $name
            }
        }
        set count [llength [regexp -all -inline {net:\S+} $sources]]
        set blockage [expr {[string match *obstruction* $sources] && $count == 1}]
        lappend found [list $names $trunk_names $blockage]
    }
}
close $handle

set violations 0
set against_blockages 0
set between_trunks {}
foreach violation $found {
    lassign $violation names trunk_names blockage
    incr violations
    incr against_blockages $blockage
    # A trunk in a short or spacing violation with a supply strap is drawn
    # again as well: run r22's third group left clk_u_ob_read_gate_u_icg_s0_0_net
    # shorted to a VPWR strap on met4, and no later router mends a trunk.
    set supply 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
            set supply 1
        }
    }
    if {[llength $trunk_names] > 1 || ($supply && [llength $trunk_names] == 1)} {
        foreach name $trunk_names {
            if {$name in $group_names} {
                lappend between_trunks $name
            }
        }
    }
}
# The router's report leaves out spacing between two trunks that it read
# back rather than drew (trunk_wires.tcl): run r19's trunk stage ended with
# 34 pairs of trunks closer than the met5 spacing, by their shapes as
# drawn, between groups, and run r18's single session with one. Such pairs
# are found on the drawn shapes, and both trunks of a pair that takes in
# one of this group's are drawn again, in the same session: in run r21 the
# group's trunk alone (u_vb0.clk0) was drawn again beside the other, fixed,
# one and came back 1.4 um from it on met5 (FLW-0063), whereas trunks that
# one session draws together keep their rule's spacing (no pair within any
# group of runs r19 and r21).
set spacing_pairs [trunk_spacing_violations [concat $routed_nets $group_nets] 1]
# A notch of this group's trunks is filled rather than drawn again (see
# fill_trunk_notches), and the search is made again
if {[set filled [fill_trunk_notches $spacing_pairs $group_names]]} {
    utl::report "Trunk notches filled: $filled"
    set spacing_pairs [trunk_spacing_violations [concat $routed_nets $group_nets] 1]
}
foreach pair [dict keys $spacing_pairs] {
    set ours 0
    foreach name $pair {
        if {$name in $group_names} {
            set ours 1
        }
    }
    if {!$ours} {
        continue
    }
    foreach name [lsort -unique $pair] {
        if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
            lappend between_trunks $name
        }
    }
}
utl::report "Trunk pairs closer than their layer's spacing by the shapes drawn, this group's and the earlier, with the supply straps and notches: [dict size $spacing_pairs]"
set between_trunks [lsort -unique $between_trunks]
if {$group <= [llength $groups]} {
    utl::report "Trunk group $group of [llength $groups], round $round: [llength $group_nets] nets, $window_count windows, $violations router violations ($against_blockages of them against this stage's blockages only)"
} else {
    utl::report "Trunks drawn again, group [expr {$redraw_index + 1}] of [llength $redraw_groups], round $round: [llength $group_nets] nets, $window_count windows, $violations router violations ($against_blockages of them against this stage's blockages only)"
}
if {[llength $between_trunks] && $group <= [llength $groups]} {
    utl::report "Trunks in a violation with another trunk, drawn again after the last group: [join $between_trunks {, }]"
    dict set state redraw [lsort -unique [concat [dict get $state redraw] $between_trunks]]
    set kept [list 0 0]
    foreach violation $found {
        lassign $violation names trunk_names blockage
        set drawn 0
        foreach name $names {
            if {$name in $between_trunks} {
                set drawn 1
            }
        }
        if {!$drawn} {
            lset kept 0 [expr {[lindex $kept 0] + 1}]
            lset kept 1 [expr {[lindex $kept 1] + $blockage}]
        }
    }
    dict lappend state violations $kept
} else {
    if {[llength $between_trunks]} {
        utl::warn FLW 63 "Trunks still in a violation with another trunk after being drawn again: [join $between_trunks {, }]"
    }
    dict lappend state violations [list $violations $against_blockages]
}

# Routed groups keep no guides, and the later sessions hold their wires
foreach net $group_nets {
    $net clearGuides
}
if {$group == [llength $groups] && [llength [dict get $state redraw]]} {
    set redraw_nets {}
    foreach name [dict get $state redraw] {
        lappend redraw_nets [$block findNet $name]
    }
    set redraw_groups [trunk_groups $redraw_nets $window [expr {int($trunk_group_distance * $dbu)}]]
    dict set state redraw_groups $redraw_groups
    set sizes {}
    foreach nets $redraw_groups {
        lappend sizes [llength $nets]
    }
    utl::report "Trunks to draw again, round $round: [llength [dict get $state redraw]], in [llength $redraw_groups] groups of [join $sizes {, }] nets"
}
if {$group < [llength $groups] + [llength $redraw_groups]} {
    set next_db [group_db_name [expr {$group + 1}]]
    write_db_safely $next_db
    dict set state group [expr {$group + 1}]
    dict set state database $next_db
    save_state $state
    file delete [group_db_name $group]
    exit 3
}

# ----------------------------------------------------------------------------
# Antenna check
# ----------------------------------------------------------------------------

set violations 0
set against_blockages 0
foreach counts [dict get $state violations] {
    incr violations [lindex $counts 0]
    incr against_blockages [lindex $counts 1]
}
set antenna_nets [check_antennas -verbose -report_file $report_dir/5_0_trunks_antenna.rpt]

# Trunk spacing over every trunk, against the supply straps too, written
# out for the run's record
set spacing_pairs [trunk_spacing_violations $trunks 1]
set handle [open $report_dir/5_0_trunks_spacing.rpt w]
puts $handle "trunk pairs closer than their layer's spacing, by the shapes drawn: [dict size $spacing_pairs]"
dict for {pair where} $spacing_pairs {
    puts $handle "$pair $where"
}
close $handle
utl::report "Trunk pairs closer than their layer's spacing after the last group: [dict size $spacing_pairs]"

# The antenna repair of global routing (global_route.tcl) keeps a margin
# below every ratio, and it stops (ODB-0373) when it would connect a diode
# to a trunk, which is do-not-touch by then. The pins within that margin
# therefore get diodes here too. In a trial on run r17's trees, two trunk
# input pins stood at 308 and 326 against a side-area ratio of 400, and
# global routing stopped on the first.
set pins [antenna_pins $report_dir/5_0_trunks_antenna.rpt $antenna_margin]
if {$antenna_nets > 0 && ![dict size $pins]} {
    utl::error FLW 59 "check_antennas found $antenna_nets antenna nets, but no pin over the ratio was read from its report"
}
utl::report "Trunk routing, round $round: $violations router violations ($against_blockages of them against this stage's blockages only), $antenna_nets antenna nets, [dict size $pins] gate pins within $antenna_margin% of a ratio"

# Diodes cannot be wired into trunks once routed (antenna diodes, above),
# so those pins are written out and a new round starts from the tree
# stage's database, which puts diodes at them and routes every group again
# (up to three rounds).
#
# Each line of the file carries its round. Lines of this round or a later
# one come from a session that stopped before the state moved on, and are
# written again.
if {[dict size $pins] && $round < 3} {
    set lines {}
    if {[file exists $pins_file]} {
        set handle [open $pins_file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\S+\s+\S+\s+(\d+)$} $line -> line_round] && $line_round < $round} {
                lappend lines $line
            }
        }
        close $handle
    }
    dict for {pin ratio} $pins {
        lappend lines "$pin $ratio $round"
    }
    set handle [open $pins_file.tmp w]
    puts $handle [join $lines "\n"]
    close $handle
    exec sync $pins_file.tmp
    file rename -force $pins_file.tmp $pins_file
    save_state [list round [expr {$round + 1}] group 1]
    file delete [group_db_name $group]
    utl::report "Trunk round $round: antenna pins written to $pins_file, routing again"
    exit 3
}
# A trunk with a gate pin still within the margin after the last round is
# routed with the signals (below), where global routing's antenna repair
# can give it a diode: that repair stops (ODB-0373) on a diode for a trunk,
# which is do-not-touch from here on.
set antenna_demoted {}
if {[dict size $pins]} {
    foreach pin [dict keys $pins] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 67 "check_antennas names pin $pin, which is not on a net of the block"
        }
        lappend antenna_demoted [[$iterm getNet] getName]
    }
    set antenna_demoted [lsort -unique $antenna_demoted]
    utl::warn FLW 64 "Trunk gate pins within $antenna_margin% of an antenna ratio after the last round: [join [dict keys $pins] {, }]; their trunks are routed with the signals: [join $antenna_demoted {, }]"
}

# ----------------------------------------------------------------------------
# Trunks left in a violation
# ----------------------------------------------------------------------------

# A trunk that its last drawing left in a real violation, with another net,
# a supply or a macro, loses its wires and its rule and is routed with the
# signals from global routing on. No later router mends a trunk's wires: in
# run r31, drawn again or not, the two trunks of the output buffer's read
# gate stayed shorted on met4, its gated net shorted to VPWR on met1, and the
# write gate's driver net stood too close to an SRAM on met4, which
# sign-off's routing and LVS checks then failed. Violations against this
# stage's own blockages alone are left out, as above.
set last_session [dict create]
set session 0
foreach nets [concat [dict get $state groups] $redraw_groups] {
    incr session
    foreach name $nets {
        dict set last_session $name $session
    }
}
set demoted {}
for {set index 1} {$index <= $session} {incr index} {
    set drc_report $report_dir/5_0_trunks_group${index}_drc.rpt
    if {![file exists $drc_report]} {
        utl::error FLW 65 "Trunk session $index wrote no report $drc_report"
    }
    set handle [open $drc_report]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set count [llength [regexp -all -inline {(?:net|inst):\S+} $sources]]
        if {$count < 2 && [string match *obstruction* $sources]} {
            continue
        }
        foreach name [regsub -all {net:} [regexp -all -inline {net:\S+} $sources] ""] {
            if {[dict exists $last_session $name] && [dict get $last_session $name] == $index} {
                lappend demoted $name
            }
        }
    }
    close $handle
}
set demoted [lsort -unique [concat $demoted $antenna_demoted]]
set kept_trunks {}
foreach net $trunks {
    if {[$net getName] in $demoted} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        $net clearGuides
        $net setNonDefaultRule NULL
    } else {
        lappend kept_trunks $net
    }
}
set trunks $kept_trunks
if {[llength $demoted]} {
    utl::warn FLW 66 "Trunks in a violation after their last drawing, routed with the signals: [join $demoted {, }]"
}
utl::report "Trunks left to the signal router: [llength $demoted]"

# ----------------------------------------------------------------------------
# Trunks kept
# ----------------------------------------------------------------------------

# Without guides the later routers leave a trunk's wires as they are unless
# a violation involves them (see the groups above), and the resizer leaves
# its nets alone. Every cell with a pin on a trunk is locked, since a move
# would part it from the trunk's wire; the incremental global router also
# stopped on a signal 11 when the legalizer moved a cell of a net that it
# does not route. The cells themselves are not marked do-not-touch:
# repair_design then stopped (RSZ-3006) on the enable net of a clock gate,
# which it could not buffer (run r15's first global routing).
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

write_db_safely $::env(OUT_DB)
file delete $state_file [group_db_name $group]
