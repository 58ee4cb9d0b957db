# ============================================================================
# fanout.tcl   port buffers and buffer trees on held nets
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
