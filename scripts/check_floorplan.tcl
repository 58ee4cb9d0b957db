# ============================================================================
# check_floorplan.tcl   floorplan and scan rules on a placed database
# ============================================================================

source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band    [expr {$macro_band_rows * $row_height}]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {$property eq "NULL"} {
    fail "no floorplan cell area recorded in the database"
} else {
    set utilization [expr {100.0 * ([$property getValue] + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
    if {abs($utilization - $core_utilization) > 2.0} {
        fail [format "floorplan utilization %.1f%%, target %.1f%%" $utilization $core_utilization]
    }
}

set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($aspect - $core_aspect) > 0.02 * $core_aspect} {
    fail [format "core aspect %.3f, target %.3f" $aspect $core_aspect]
}
foreach margin [list [expr {[um [$core xMin]] - [um [$die xMin]]}] [expr {[um [$core yMin]] - [um [$die yMin]]}] \
                     [expr {[um [$die xMax]] - [um [$core xMax]]}] [expr {[um [$die yMax]] - [um [$core yMax]]}]] {
    if {$margin < $core_margin - 0.01 || $margin > $core_margin + $row_height} {
        fail [format "die margin %.2f um, target %.1f um" $margin $core_margin]
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

foreach {name side order orient} $macro_plan {
    set found NULL
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            set found $inst
        }
    }
    if {$found eq "NULL" || [[$found getMaster] getName] ne $sram_master} {
        fail "macro $name not found"
        continue
    }
    set box($side,$order) [$found getBBox]
    if {[$found getOrient] ne $orient} {
        fail "macro $name is [$found getOrient], plan $orient"
    }
    if {[lsearch {R0 MX MY R180} [$found getOrient]] < 0} {
        fail "macro $name turns its supply stripes ([$found getOrient])"
    }
    if {![$found isFixed]} {
        fail "macro $name is not fixed"
    }
    set b $box($side,$order)
    foreach value [list [$b xMin] [$b yMin]] {
        if {$value % 5} {
            fail "macro $name is off the manufacturing grid"
        }
    }
    set top [um [$b yMax]]
    set offset [expr {$top - round($top / $macro_top_grid) * $macro_top_grid}]
    if {$offset < [lindex $macro_top_window 0] - 0.001 || $offset > [lindex $macro_top_window 1] + 0.001} {
        fail [format "macro %s top edge %.3f is %.3f um above the %.1f um grid" $name $top $offset $macro_top_grid]
    }
    set edges [list [expr {[um [$b xMin]] - $core_x0}] [expr {[um [$b yMin]] - $core_y0}] \
                    [expr {$core_x1 - [um [$b xMax]]}] [expr {$core_y1 - [um [$b yMax]]}]]
    foreach distance $edges {
        if {$distance < $band - 0.001} {
            fail [format "macro %s lies %.2f um from the core edge, band %.2f um" $name $distance $band]
        }
    }
    if {$side eq "west" && abs([lindex $edges 0] - $band) > 1.0} {
        fail [format "west macro %s lies %.2f um in from the core edge, one band is %.2f um" $name [lindex $edges 0] $band]
    }
    if {$side eq "east" && ([lindex $edges 2] < $east_strip - 0.001 || [lindex $edges 2] > $east_strip + 2.0)} {
        fail [format "east macro %s leaves a %.2f um strip, plan %.1f um" $name [lindex $edges 2] $east_strip]
    }
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    if {[$a xMin] < [$core xMin] || [$a yMin] < [$core yMin] || [$a xMax] > [$core xMax] || [$a yMax] > [$core yMax]} {
        fail "macro [[lindex $macros $i] getName] leaves the core"
    }
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Channels and keep-outs
# ----------------------------------------------------------------------------

foreach side {west east} {
    for {set k 0} {$k < 3} {incr k} {
        if {![info exists box($side,$k)] || ![info exists box($side,[expr {$k + 1}])]} {
            continue
        }
        set upper $box($side,$k)
        set lower $box($side,[expr {$k + 1}])
        if {[$upper xMin] != [$lower xMin]} {
            fail "$side column is not aligned at macro [expr {$k + 1}]"
        }
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        if {abs($gap - $macro_gap) > $macro_top_grid + 0.01} {
            fail [format "%s gap %d is %.2f um, plan %.1f um" $side $k $gap $macro_gap]
        }
        set centre_x [expr {([$upper xMin] + [$upper xMax]) / 2}]
        set centre_y [expr {([$upper yMin] + [$lower yMax]) / 2}]
        set covered 0
        foreach blockage [$block getBlockages] {
            set bb [$blockage getBBox]
            if {[$blockage isSoft] && [$bb xMin] <= [$upper xMin] && [$bb xMax] >= [$upper xMax]
                    && [$bb yMin] < $centre_y && [$bb yMax] > $centre_y} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "$side channel $k has no soft blockage over it"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set edge [expr {$x <= [um [$die xMin]] + 1 ? "west" : $x >= [um [$die xMax]] - 1 ? "east" : $y <= [um [$die yMin]] + 1 ? "south" : $y >= [um [$die yMax]] - 1 ? "north" : "inside"}]
    set pin_y($name) $y
    set expected_layer [expr {$edge in {west east} ? $pin_hor_layer : $pin_ver_layer}]
    if {$layer ne $expected_layer} {
        fail "port $name is on $layer, expected $expected_layer"
    }
    if {[string match in_* $name]} {
        if {$edge ne "west"} {
            fail "port $name is on the $edge edge, expected west"
        } elseif {[info exists box(west,1)] && ($y < [um [$box(west,2) yMax]] || $y > [um [$box(west,1) yMin]])} {
            fail [format "port %s at y %.2f is not between AB0 and AB1" $name $y]
        }
    } elseif {[string match out_* $name]} {
        if {$edge ne "east"} {
            fail "port $name is on the $edge edge, expected east"
        }
    } elseif {$name in {ras_clk ras_rst_n}} {
        if {$edge ne "south" || ([info exists box(east,3)] && $x < [um [$box(east,3) xMax]])} {
            fail [format "port %s at (%.1f, %.1f) is not under the east strip" $name $x $y]
        }
    } elseif {$edge ne "south"} {
        fail "port $name is on the $edge edge, expected south"
    } elseif {[info exists box(west,0)] && ($x < [um [$box(west,0) xMax]] || $x > [um [$box(east,0) xMin]])} {
        fail [format "port %s at x %.1f is not under the centre" $name $x]
    }
}
for {set bit 1} {$bit < 128} {incr bit} {
    set previous "out_data\[[expr {$bit - 1}]\]"
    set current  "out_data\[$bit\]"
    if {[info exists pin_y($previous)] && [info exists pin_y($current)] && $pin_y($current) >= $pin_y($previous)} {
        fail "out_data is not ordered from bit 0 at the top ($current above $previous)"
        break
    }
}
for {set slice 0} {$slice < 4} {incr slice} {
    foreach bit [list [expr {32 * $slice}] [expr {32 * $slice + 31}]] {
        set name "out_data\[$bit\]"
        if {[info exists box(east,$slice)] && [info exists pin_y($name)]
                && ($pin_y($name) < [um [$box(east,$slice) yMin]] || $pin_y($name) > [um [$box(east,$slice) yMax]])} {
            fail "port $name is not beside OB$slice"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$signal_min_layer ne "met1" || $signal_max_layer ne "met4"} {
    fail "signal layers are $signal_min_layer to $signal_max_layer, expected met1 to met4"
}
set max_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
        foreach pin [$term getBPins] {
            foreach pin_shape [$pin getBoxes] {
                if {[[$pin_shape getTechLayer] getRoutingLevel] > $max_level} {
                    fail "port [$term getName] is above $signal_max_layer"
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_en_net [[$block findBTerm scan_en] getNet]

# The flow drives scan_en through a port buffer and a buffer tree, so an SCE
# pin counts as on scan_en when its net goes back to the port through
# buffers only.
proc driven_through_buffers {net target} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $target} {
            return 1
        }
        if {$net eq "NULL"} {
            return 0
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set scan_flops {}
set sce_nets [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} {
        fail "flop [$inst getName] ($master_name) is not a scan flop"
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
        set net [[$inst findITerm SCE] getNet]
        if {![dict exists $sce_nets $net]} {
            dict set sce_nets $net [driven_through_buffers $net $scan_en_net]
        }
        if {![dict get $sce_nets $net]} {
            fail "scan flop [$inst getName] has SCE off scan_en"
        }
    }
}

proc first_stage {inst patterns} {
    set names [list [$inst getName]]
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        lappend names [$q_net getName]
    }
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return 1
            }
        }
    }
    return 0
}

# Repair buffers can sit anywhere on a chain, so the next SCD pin (or
# lockup latch) is searched through buffer trees and the scan_out gates.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc next_link {net out_net lockup_master} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq $out_net} {
            return OUT
        }
        foreach iterm [$net getITerms] {
            set pin  [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq $lockup_master)} {
                return $iterm
            }
            if {$pin eq "A" && [is_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            }
            if {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return NULL
}

# The clock domain of a flop is the net at the root of its clock, traced
# back through clock buffers and clock gates.
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match *__sdlclkp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return $net
        }
    }
    return $net
}

# Follow each chain from its scan_in port, through SCD pins, lockup latches
# and repair buffers, to its scan_out port.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set last NULL
    set clock_changes 0
    set previous_clock NULL
    set latched 0
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next [next_link $net $out_net $lockup_master]
        if {$next eq "OUT"} {
            break
        }
        if {$next eq "NULL"} {
            fail "scan chain $chain breaks at net [$net getName]"
            break
        }
        set inst [$next getInst]
        if {[[$next getMTerm] getName] eq "SCD"} {
            incr length
            set clock [clock_root [[$inst findITerm CLK] getNet]]
            if {$previous_clock ne "NULL" && $clock ne $previous_clock && !$latched} {
                incr clock_changes
            }
            set previous_clock $clock
            set latched 0
            set last $inst
            set visited([$inst getName]) 1
        } else {
            set latched 1
        }
        set net [[$inst findITerm Q] getNet]
        if {$length > [llength $scan_flops]} {
            fail "scan chain $chain loops"
            break
        }
    }
    lappend lengths $length
    if {$last ne "NULL" && [first_stage $last $sync_first_stage]} {
        fail "scan chain $chain ends on synchronizer first stage [$last getName]"
    }
    if {$clock_changes > 0} {
        fail "scan chain $chain changes clock $clock_changes times without a lockup latch"
    }
}
foreach inst $scan_flops {
    if {![info exists visited([$inst getName])]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean     [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
if {$mean == 0 || ($longest - $shortest) > $scan_balance_pct / 100.0 * $mean} {
    fail "scan chains are unbalanced: lengths $lengths"
}
puts "scan chains: $lengths ([llength $scan_flops] scan flops)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
exit 0
