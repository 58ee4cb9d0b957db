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
    # cells. Each shape of a pin is blocked, not the box round the pin:
    # in run r15c the box of the ras_clk multiplexer's select pin, which
    # wraps round its two data pins, covered both trunk pins (4 of its 6
    # trunk violations). The room, 0.2 um, is the met1 landing's overhang
    # of an li1 pin (0.06 um) and met1's spacing (0.14 um).
    set dbu [$block getDbUnitsPerMicron]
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
                        set boxes {}
                        foreach shape [pin_shapes $iterm] {
                            lassign $shape layer sx0 sy0 sx1 sy1
                            lappend boxes [list [expr {$sx0 - $room}] [expr {$sy0 - $room}] \
                                                [expr {$sx1 + $room}] [expr {$sy1 + $room}]]
                        }
                        dict set guarded "[$inst getName]/[[$iterm getMTerm] getName]" $boxes
                    }
                }
            }
        }
    }
    set shapes 0
    dict for {name boxes} $guarded {
        foreach box $boxes {
            foreach layer {met1 met2} {
                lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
            }
            incr shapes
        }
    }
    utl::report "Other nets' pins guarded inside the windows: [dict size $guarded], $shapes pin shapes"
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
# Violations against the blockages of this stage alone (the lower layers
# outside the windows, other nets' pins) are counted apart: the blockages
# are gone once the trunks are routed, and a guard's room is more than the
# spacing that the pin under it needs.
set handle [open $report_dir/5_0_trunks_drc.rpt]
set violations 0
set against_blockages 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        incr violations
        set others [regsub -all {obstruction:\s*} $sources ""]
        if {[string match *obstruction* $sources] && [llength [regexp -all -inline {net:\S+} $others]] == 1} {
            incr against_blockages
        }
    }
}
close $handle
set antenna_nets [check_antennas -report_file $report_dir/5_0_trunks_antenna.rpt]
utl::report "Trunk routing: $violations router violations ($against_blockages of them against this stage's blockages only), $antenna_nets antenna nets"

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
