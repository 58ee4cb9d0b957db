# ============================================================================
# check_routing_layers.tcl   clock trunk and signal layers after routing
# ============================================================================

read_db $::env(CHECK_DB)

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set tech        [[ord::get_db] getTech]
set clock_ports [expr {[info exists ::env(CHECK_CLOCK_PORTS)] ? $::env(CHECK_CLOCK_PORTS) : {stk_clk ras_clk}}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/routing_layers.rpt"}]
set failures    {}
set lines       {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc fail {message} {
    lappend ::failures $message
    note "FAIL  $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

set trunk_layers     {met4 met5}
set width_factor     2.0
set signal_top_layer met4
set stub_reach       2.0

set top_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
foreach layer $trunk_layers {
    set trunk_width($layer) [expr {$width_factor * [um [[$tech findLayer $layer] getWidth]]}]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The clock network is traced from the clock ports through buffers,
# inverters, clock gates (CLK to GCLK) and clock muxes (A0 or A1 to X). A
# clock net is a leaf net when any of its loads is a register clock pin, a
# latch enable or an SRAM clk0 or clk1 pin. Every other clock net, from the
# port down to the nets that feed the last buffer level, is a trunk net: the
# specification's trunks run from the root to the last buffer level above
# the flops, and a clock gate stands above its flops, so a net that reaches
# a gate's CLK pin is a trunk net too. (Until the grouped trunk flow a
# gate's CLK pin made its net a leaf net, which left nets of the tree's
# upper levels that also feed a gate, such as run r18's clk_stk_s1_4_net,
# out of the figure, though they ran up to 770 um on the signal layers.)
proc clock_output {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin  [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "A" && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|bufbuf|inv|dlygate4sd\d|dlymetal6s\d+s)_} $cell]} {
        foreach output {X Y} {
            if {[$inst findITerm $output] ne "NULL"} {
                return [$inst findITerm $output]
            }
        }
    }
    if {$pin eq "CLK" && [regexp {__s?dlclkp_} $cell]} {
        return [$inst findITerm GCLK]
    }
    if {$pin in {A0 A1} && [regexp {__mux2_} $cell]} {
        return [$inst findITerm X]
    }
    return NULL
}

proc is_leaf_load {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin in {clk0 clk1}}]
    }
    if {$pin eq "CLK" && [regexp {__s?dlclkp_} [$master getName]]} {
        return 0
    }
    if {$pin in {CLK CLK_N}} {
        return 1
    }
    return [expr {$pin in {GATE GATE_N} && [regexp {__dl} [$master getName]] && ![regexp {clkp} [$master getName]]}]
}

note "routing layer check on $::env(CHECK_DB)"

set pending {}
foreach port $clock_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "clock port $port is missing or unconnected"
        continue
    }
    lappend pending [$term getNet]
}

set clock_nets 0
set trunk_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$net getName])]} {
        continue
    }
    set visited([$net getName]) 1
    incr clock_nets
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_leaf_load $iterm]} {
            set leaf 1
        }
        set out [clock_output $iterm]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
        }
    }
    if {!$leaf} {
        lappend trunk_nets $net
        set is_trunk([$net getName]) 1
    }
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Each shape comes back as {kind layer width length box}. A via is given by
# its upper layer and has no length. A wire box carries a half-width
# extension at each end, which is taken off its length.
proc net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [odb::dbWirePathShape_shape_get $piece]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set top [[[$shape getVia] getTopLayer] getName]
                } else {
                    set top [[$via getTopLayer] getName]
                }
                lappend shapes [list via $top 0 0 $box]
            } else {
                set dx [expr {[$shape xMax] - [$shape xMin]}]
                set dy [expr {[$shape yMax] - [$shape yMin]}]
                set width [expr {min($dx, $dy)}]
                set length [expr {max($dx, $dy) - $width}]
                lappend shapes [list wire [[$shape getTechLayer] getName] [um $width] [um $length] $box]
            }
        }
    }
    return $shapes
}

# Pin boxes of a net, grown by the stub reach
proc pin_boxes {net} {
    set reach [expr {int($::stub_reach * $::dbu)}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend boxes [list [expr {[$b xMin] - $reach}] [expr {[$b yMin] - $reach}] [expr {[$b xMax] + $reach}] [expr {[$b yMax] + $reach}]]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            set b [$pin getBBox]
            lappend boxes [list [expr {[$b xMin] - $reach}] [expr {[$b yMin] - $reach}] [expr {[$b xMax] + $reach}] [expr {[$b yMax] + $reach}]]
        }
    }
    return $boxes
}

proc near_pin {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach area $boxes {
        lassign $area a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Trunk layers and width
# ----------------------------------------------------------------------------

set trunk_length 0.0
set stub_length  0.0
set stub_count   0
set stray_length 0.0
set stray_count  0
set unrouted     0
foreach net $trunk_nets {
    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        incr unrouted
        fail "trunk net [$net getName] is not routed"
        continue
    }
    set boxes [pin_boxes $net]
    foreach shape $shapes {
        lassign $shape kind layer width length box
        if {$kind eq "via"} {
            set good [expr {$layer eq "met5"}]
        } else {
            set good [expr {$layer in $trunk_layers && $width >= $trunk_width($layer) - 0.001}]
        }
        if {$good} {
            set trunk_length [expr {$trunk_length + $length}]
        } elseif {[near_pin $box $boxes]} {
            incr stub_count
            set stub_length [expr {$stub_length + $length}]
        } else {
            incr stray_count
            set stray_length [expr {$stray_length + $length}]
            if {$stray_count <= 10} {
                note [format "  stray %s on %s, width %.2f um, length %.2f um, at (%.2f, %.2f), net %s" $kind $layer $width \
                    $length [um [lindex $box 0]] [um [lindex $box 1]] [$net getName]]
            }
        }
    }
}

# Stubs are left out of the figure, and a stray via, having no length, fails
# through the stray count.
set measured [expr {$trunk_length + $stray_length}]
set figure [expr {$measured > 0 ? 100.0 * $trunk_length / $measured : 0.0}]

note ""
note [format "%-44s %10s" "clock nets traced" $clock_nets]
note [format "%-44s %10s" "trunk nets" [llength $trunk_nets]]
note [format "%-44s %10.1f" "trunk length on [join $trunk_layers /] at 2x width, um" $trunk_length]
note [format "%-44s %10.1f" "trunk length elsewhere, um" $stray_length]
note [format "%-44s %10.2f" "trunk figure, %" $figure]
note [format "%-44s %10d" "pin-access stubs (not in the figure)" $stub_count]
note [format "%-44s %10.1f" "pin-access stub length, um" $stub_length]
if {![llength $trunk_nets]} {
    fail "no trunk net found from ports $clock_ports"
}
if {$stray_count > 0 || ($measured == 0 && [llength $trunk_nets])} {
    fail [format "trunk figure %.2f%%, %d shapes off %s or under 2x width beyond %.1f um of a pin" $figure $stray_count \
        [join $trunk_layers /] $stub_reach]
}

# ----------------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------------

set routed_nets 0
set high_nets   0
set high_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
    if {[info exists is_trunk([$net getName])]} {
        continue
    }
    set high 0
    foreach shape [net_shapes $net] {
        if {[[$tech findLayer [lindex $shape 1]] getRoutingLevel] > $top_level} {
            incr high
        }
    }
    if {$high} {
        incr high_nets
        incr high_shapes $high
        if {$high_nets <= 10} {
            note "  net [$net getName] has $high shapes above $signal_top_layer"
        }
    }
}
note [format "%-44s %10d" "routed nets" $routed_nets]
note [format "%-44s %10d" "signal nets above $signal_top_layer" $high_nets]
if {$routed_nets == 0} {
    fail "the database has no routed net"
}
if {$high_nets} {
    fail "$high_nets signal nets have $high_shapes wires or vias above $signal_top_layer"
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# Standard cells, taps and macros over the core. Fill and decap cells are
# left out.
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    # The flow's merged LEF gives the kit's decap cells class CORE, so they
    # go by name.
    if {[string match *__decap_* [$master getName]]} {
        continue
    }
    switch -- [$master getType] {
        CORE_SPACER {}
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
        }
        default {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
note [format "%-44s %10.2f" "utilization with taps, %" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
note [format "%-44s %10.2f" "utilization without taps, %" [expr {100.0 * $cell_area / $core_area}]]
note [format "%-44s %10s" "core, um" [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]]]
note [format "%-44s %10s" "die, um" [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    note "check_routing_layers: FAIL ([llength $failures] failures)"
} else {
    note "check_routing_layers: PASS"
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
