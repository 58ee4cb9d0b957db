# ============================================================================
# trunk_wires.tcl   trunk wires held fixed through detailed routing
# ============================================================================

# The detailed router rips up and redraws a net without guides that takes
# part in a violation, and the trunks have none. In run r17 detailed routing
# so redrew trunk wire (double-width met4 and met5 from 79,034 to 77,684 um)
# and the antenna stage's first round left five trunks open (DRT-0206). The
# router leaves a path of wire type FIXED alone, while marking a whole net
# fixed or do-not-touch does not hold it, so every path of every trunk is
# written FIXED before detailed routing and ROUTED again after it.

proc trunk_wire_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Decoded steps of a wire. A patch (opcode 14 in the wire's encoding) keeps
# its offsets only in the raw data, so they are read there.
proc wire_steps {wire} {
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            set offset {}
            for {set operand $index} {$operand < $index + 4} {incr operand} {
                lappend offset [$wire getData $operand]
            }
            lappend offsets $offset
        }
    }
    set steps {}
    set patches 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_PATH} {
            lappend steps [list path [$decoder getLayer]]
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            lappend steps [list rule [$decoder getRule]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
            lappend steps [list point {*}[$decoder getPoint]]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list point {*}[$decoder getPoint_ext]]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend steps [list via [$decoder getVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list techvia [$decoder getTechVia]]
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            lappend steps [list rect [$decoder getLayer] {*}[lindex $offsets $patches]]
            incr patches
        } else {
            utl::error FLW 70 "[[$wire getNet] getName] has wire opcode $opcode, which trunk_wires.tcl does not read"
        }
    }
    if {$patches != [llength $offsets]} {
        utl::error FLW 71 "[[$wire getNet] getName] has [llength $offsets] patch opcodes but $patches decoded patches"
    }
    return $steps
}

# The router reads a fixed trunk wire at the layer's default width, not at
# the double width drawn: in run r18's final database the sign-off routing
# check found 61 signal wires on met4 that keep the spacing to a 0.3 um wide
# trunk but not to the 0.6 um wide one (runs/r18_route.rst, section 6).
# While the trunk wires are fixed, each of their shapes on met4 and met5,
# wire and via metal alike, is therefore also an obstruction, which the
# router keeps its spacing to at the size drawn; the obstructions go again
# when the wires are written ROUTED, so that no later stage or view sees them.
set ::trunk_obstructions {}

proc trunk_layer_shapes {nets} {
    set layers {met4 met5}
    set boxes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                if {![$shape isVia]} {
                    set layer [$shape getTechLayer]
                    if {[lsearch -exact $layers [$layer getName]] >= 0} {
                        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                # A via's layer shapes, moved to where the via stands
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_boxes [$via getBoxes]
                set x_min [lindex [lsort -integer [lmap b $via_boxes {$b xMin}]] 0]
                set y_min [lindex [lsort -integer [lmap b $via_boxes {$b yMin}]] 0]
                set dx [expr {[$box xMin] - $x_min}]
                set dy [expr {[$box yMin] - $y_min}]
                foreach via_box $via_boxes {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] eq "ROUTING" && [lsearch -exact $layers [$layer getName]] >= 0} {
                        lappend boxes [list $layer [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
                            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
                    }
                }
            }
        }
        # Patches (a point's rectangle, such as a filled notch below), which
        # the path iterator leaves out
        set x 0
        set y 0
        foreach step [wire_steps [$net getWire]] {
            switch [lindex $step 0] {
                point {
                    lassign $step kind x y
                }
                rect {
                    lassign $step kind layer dx0 dy0 dx1 dy1
                    if {[lsearch -exact $layers [$layer getName]] >= 0} {
                        lappend boxes [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
                    }
                }
            }
        }
    }
    return $boxes
}

proc create_trunk_obstructions {nets} {
    if {[llength $::trunk_obstructions] > 0} {
        utl::error FLW 74 "trunk obstructions exist already"
    }
    set block [ord::get_db_block]
    foreach shape [trunk_layer_shapes $nets] {
        lappend ::trunk_obstructions [odb::dbObstruction_create $block {*}$shape]
    }
    puts "trunk_wires: [llength $::trunk_obstructions] obstructions over the trunk shapes on met4 and met5"
}

proc destroy_trunk_obstructions {} {
    foreach obstruction $::trunk_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "trunk_wires: [llength $::trunk_obstructions] trunk obstructions removed"
    set ::trunk_obstructions {}
}

# Pairs of trunks whose shapes on met4 or met5, as drawn, stand closer than
# the layer's spacing for the wider of the two shapes (the LEF's spacing
# tables have a single parallel run length). The router keeps that spacing
# to a wire that it draws, but not between trunks that it reads back: run
# r18's trunk stage left clk_stk_region_117_net's met5 jog 1.0 um from
# clk_stk_s2_31_net's met5, where 1.6 um is needed, and reported nothing,
# while the sign-off routing check found it (runs/r18_route.rst, section
# 6). Returns a dict from each pair of names, sorted, to the layer and the
# box between the two shapes (DBU).
#
# With SUPPLY set, the supply straps' met4 and met5 shapes take part too,
# against trunks only, and two shapes of one trunk that do not touch count
# as well (a notch). Run r22's sign-off found three met5 markers that no
# router had reported: two trunks beside a VGND and a VPWR strap, and a
# met5 jog of clk_stk_s2_43_net whose two runs stood 1.3 um apart.
set trunk_spacing_bin 50000

# Whether the gap between boxes A and B of one net (indices into BOXES) is
# filled by the net's other shapes (indices in NET_BOXES), tried on a grid
# of 7 by 7 points
proc gap_covered {boxes net_boxes a b} {
    lassign [lindex $boxes $a] layer ax0 ay0 ax1 ay1 name
    lassign [lindex $boxes $b] - bx0 by0 bx1 by1
    set gx0 [expr {min($ax1, $bx1)}]
    set gx1 [expr {max($ax0, $bx0)}]
    set gy0 [expr {min($ay1, $by1)}]
    set gy1 [expr {max($ay0, $by0)}]
    if {$gx0 > $gx1} {
        lassign [list $gx1 $gx0] gx0 gx1
    }
    if {$gy0 > $gy1} {
        lassign [list $gy1 $gy0] gy0 gy1
    }
    set others {}
    foreach index $net_boxes {
        lassign [lindex $boxes $index] box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x1 >= $gx0 && $x0 <= $gx1 && $y1 >= $gy0 && $y0 <= $gy1} {
            lappend others [list $x0 $y0 $x1 $y1]
        }
    }
    for {set i 0} {$i < 7} {incr i} {
        set x [expr {$gx0 + ($gx1 - $gx0) * (2 * $i + 1) / 14.0}]
        for {set j 0} {$j < 7} {incr j} {
            set y [expr {$gy0 + ($gy1 - $gy0) * (2 * $j + 1) / 14.0}]
            set inside 0
            foreach box $others {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

proc trunk_spacing_violations {nets {supply 0}} {
    set tech [ord::get_db_tech]
    set boxes {}
    foreach net $nets {
        # A shape that lies inside another of the net on its layer adds no
        # metal and is left out: the router's minimum-area patches on met5
        # lie inside the trunk's own wire, and would otherwise count as a
        # notch against the net's other shapes
        set shapes {}
        foreach shape [trunk_layer_shapes [list $net]] {
            lassign $shape layer x0 y0 x1 y1
            lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1]
        }
        set count [llength $shapes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] layer_name x0 y0 x1 y1
            set inside 0
            for {set j 0} {$j < $count && !$inside} {incr j} {
                lassign [lindex $shapes $j] other ox0 oy0 ox1 oy1
                if {$j != $i && $other eq $layer_name && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1
                    && ([lindex $shapes $j] ne [lindex $shapes $i] || $j < $i)} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend boxes [list $layer_name $x0 $y0 $x1 $y1 [$net getName]]
            }
        }
    }
    set supply_names {}
    if {$supply} {
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            dict set supply_names [$net getName] 1
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        continue
                    }
                    set layer_name [[$sbox getTechLayer] getName]
                    if {$layer_name in {met4 met5}} {
                        lappend boxes [list $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
                    }
                }
            }
        }
    }
    # Boxes in square bins, each grown by the layer's largest spacing
    set bins {}
    set by_net {}
    set index 0
    foreach box $boxes {
        dict lappend by_net [lindex $box 5] $index
        lassign $box layer_name x0 y0 x1 y1
        set reach [[$tech findLayer $layer_name] getSpacing 100000000 100000000]
        for {set bx [expr {($x0 - $reach) / $::trunk_spacing_bin}]} {$bx <= ($x1 + $reach) / $::trunk_spacing_bin} {incr bx} {
            for {set by [expr {($y0 - $reach) / $::trunk_spacing_bin}]} {$by <= ($y1 + $reach) / $::trunk_spacing_bin} {incr by} {
                dict lappend bins "$layer_name $bx $by" $index
            }
        }
        incr index
    }
    set pairs {}
    set seen {}
    dict for {key members} $bins {
        set layer [$tech findLayer [lindex $key 0]]
        set count [llength $members]
        for {set i 0} {$i < $count} {incr i} {
            set a [lindex $members $i]
            lassign [lindex $boxes $a] - ax0 ay0 ax1 ay1 a_name
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set b [lindex $members $j]
                lassign [lindex $boxes $b] - bx0 by0 bx1 by1 b_name
                if {[dict exists $seen "$a $b"]} {
                    continue
                }
                if {[dict exists $supply_names $a_name] && [dict exists $supply_names $b_name]} {
                    continue
                }
                if {$a_name eq $b_name && !$supply} {
                    continue
                }
                dict set seen "$a $b" 1
                set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
                set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
                if {$a_name eq $b_name && ($dx == 0 && $dy == 0 || [gap_covered $boxes [dict get $by_net $a_name] $a $b])} {
                    continue
                }
                set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
                set spacing [$layer getSpacing $width 0]
                if {$dx * $dx + $dy * $dy >= $spacing * $spacing} {
                    continue
                }
                set pair [lsort [list $a_name $b_name]]
                set xs [lsort -integer [list [expr {min($ax1, $bx1)}] [expr {max($ax0, $bx0)}]]]
                set ys [lsort -integer [list [expr {min($ay1, $by1)}] [expr {max($ay0, $by0)}]]]
                dict set pairs $pair [list [$layer getName] [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]
            }
        }
    }
    return $pairs
}

# Every path of each net's wire written again with wire type TYPE; FIXED
# also puts the obstructions over the trunk shapes, ROUTED takes them away.
proc set_trunk_wire_type {nets type} {
    if {$type ne "FIXED"} {
        destroy_trunk_obstructions
    }
    foreach net $nets {
        set wire [$net getWire]
        set steps [wire_steps $wire]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set layer ""
        foreach step $steps {
            set kind [lindex $step 0]
            if {$kind eq "rule"} {
                if {$layer eq ""} {
                    utl::error FLW 72 "[$net getName] has a wire rule that starts no path"
                }
                $encoder newPath $layer $type [lindex $step 1]
                set layer ""
                continue
            }
            if {$layer ne ""} {
                $encoder newPath $layer $type
                set layer ""
            }
            switch $kind {
                path    { set layer [lindex $step 1] }
                point   { $encoder addPoint {*}[lrange $step 1 end] }
                via     { $encoder addVia [lindex $step 1] }
                techvia { $encoder addTechVia [lindex $step 1] }
                rect    { $encoder addRect {*}[lrange $step 2 end] }
            }
        }
        $encoder end
        if {[wire_steps $wire] ne $steps} {
            utl::error FLW 73 "[$net getName]: wire changed when written $type"
        }
    }
    puts "trunk_wires: [llength $nets] trunk wires written $type"
    if {$type eq "FIXED"} {
        create_trunk_obstructions $nets
    }
}

# Notches filled: for each pair of PAIRS (trunk_spacing_violations) that is
# one trunk of NAMES against itself, with the two shapes facing each other
# across the gap (their spans overlap along the gap), the gap is drawn full
# as a patch of the net on that layer, anchored at the gap's centre. The
# router draws a trunk's runs apart by its tracks, not by the trunk rule's
# width, and does not treat two runs of one net as a notch: run r23's trunk
# stage drew clk_stk_s2_43_net's two met5 runs 1.3 um apart, where the
# layer's spacing is 1.6 um, three times, one redraw after the other. The
# patch lies between two shapes of the net, so a shape of another net that
# it comes too close to is found by the next search. Returns the count.
proc fill_trunk_notches {pairs names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set filled 0
    dict for {pair where} $pairs {
        lassign $pair a b
        if {$a ne $b || $a ni $names} {
            continue
        }
        lassign $where layer_name x0 y0 x1 y1
        set net [$block findNet $a]
        # Both shapes must face each other across the gap: the gap box then
        # touches a shape of the net on two opposite sides, inside its span
        set facing 0
        foreach shape [trunk_layer_shapes [list $net]] {
            lassign $shape layer sx0 sy0 sx1 sy1
            if {[$layer getName] ne $layer_name} {
                continue
            }
            if {($sy1 == $y0 || $sy0 == $y1) && $sx0 <= $x0 && $sx1 >= $x1} {
                incr facing
            } elseif {($sx1 == $x0 || $sx0 == $x1) && $sy0 <= $y0 && $sy1 >= $y1} {
                incr facing
            }
        }
        if {$facing < 2 || $x0 >= $x1 || $y0 >= $y1} {
            puts "trunk_wires: notch of $a on $layer_name at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] um not filled, its shapes do not face each other"
            continue
        }
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [$tech findLayer $layer_name] ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
        $encoder end
        puts "trunk_wires: notch of $a on $layer_name filled, [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] to [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] um"
        incr filled
    }
    return $filled
}

# Gate pins within MARGIN (%) of an antenna ratio in a verbose check_antennas
# report, each with its largest ratio over that mark
proc antenna_pins {report margin} {
    set pins {}
    set handle [open $report]
    set pin ""
    set ratio ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind value]} {
            set ratio $value
        } elseif {[regexp {Required ratio:\s+([0-9.]+)} $line -> limit] && $pin ne "" && $ratio ne ""} {
            if {$limit > 0 && $ratio > $limit * (1 - $margin / 100.0)} {
                if {![dict exists $pins $pin] || [dict get $pins $pin] < $ratio} {
                    dict set pins $pin $ratio
                }
            }
            set ratio ""
        }
    }
    close $handle
    return $pins
}

# Pins of do-not-touch nets (the trunks) within MARGIN (%) of an antenna
# ratio, each as "PIN (RATIO)", from a verbose check_antennas written to
# REPORT
proc trunk_pins_within_margin {report margin} {
    set block [ord::get_db_block]
    check_antennas -verbose -report_file $report
    set found {}
    dict for {pin ratio} [antenna_pins $report $margin] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 68 "check_antennas names pin $pin, which is not on a net of the block"
        }
        if {[[$iterm getNet] isDoNotTouch]} {
            lappend found "$pin ($ratio)"
        }
    }
    return $found
}
