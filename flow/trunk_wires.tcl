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

# Every path of each net's wire written again with wire type TYPE
proc set_trunk_wire_type {nets type} {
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
}
