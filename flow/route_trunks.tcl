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
# pin's via stack. With 1.5 um, the windows of neighbouring buffers' pins
# merged and the router ran hops of up to 14 um through them (run r15's first
# trunk routing: 2.3% of the trunk length).
set trunk_pin_window 1.0
set window [expr {int($trunk_pin_window * $dbu)}]
set windows {}
foreach net $trunks {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                              [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                                  [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
        }
    }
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

set die [$block getDieArea]
set pieces [blocked_area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
set obstructions {}
foreach layer {met1 met2 met3} {
    foreach piece $pieces {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
    }
}
utl::report "Trunk pin windows: [llength $windows], [llength $pieces] blocked pieces a layer on met1 to met3"

# ----------------------------------------------------------------------------
# Global and detailed routing of the trunks
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$clock_max_layer -clock $clock_min_layer-$clock_max_layer
foreach net $trunks {
    grt::add_net_to_route $net
}
global_route -congestion_iterations 20 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_0_trunks_congestion.rpt
detailed_route -droute_end_iter $route_end_iteration -or_seed 42 -verbose 1 \
    -output_drc $report_dir/5_0_trunks_drc.rpt

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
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
