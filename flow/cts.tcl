# ============================================================================
# cts.tcl   clock trees, trunk rule and post-tree repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(IN_DB)
apply_dont_use
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer met4
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Placement repaired the design with scan_en held at 0, which leaves its net
# of every scan flop unbuffered. With scan_en free it is repaired now.
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_placement_padding -global -left $place_pad_left -right $place_pad_right
set_placement_padding -masters $tie_master -left 1 -right 1
source [file join [file dirname [info script]] channels.tcl]

# Each clock port drives one buffer beside its pin. The tree builder would
# otherwise load the port with the long wire to its root, and the pin's
# slew would pass the limit.
set db [ord::get_db]
set core [$block getCoreArea]
foreach port $clock_ports {
    set term [$block findBTerm $port]
    set port_net [$term getNet]
    set pin_box [$term getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_port_buffer] "${port}_port_buffer"]
    set tree_net [odb::dbNet_create $block "${port}_port"]
    $tree_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        $iterm disconnect
        [$load findITerm $pin_name] connect $tree_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $tree_net
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Each clock gate and the ras_clk multiplexer is placed at the centre of the
# loads on its output, so that the tree below it starts among them. Placement
# puts a gate next to its enable logic, which left the gated trees with leaf
# wires of up to 800 um (run r12).
proc load_centre {net} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__sdlclkp_} [$master getName]]} {
        set output GCLK
    } elseif {[$inst getName] eq $test_clock_mux} {
        set output X
    } else {
        continue
    }
    set centre [load_centre [[$inst findITerm $output] getNet]]
    if {$centre eq ""} {
        continue
    }
    lassign $centre x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock cell %s at (%.1f, %.1f)" [$inst getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

source [file join [file dirname [info script]] clock_tree.tcl]

# The ras_clk port buffer sits at its pin on the south edge and the
# multiplexer in the middle of the east strip, some 840 um up. That one
# wire to the multiplexer's input broke the met4 antenna ratio 14 times over
# in run r15b, beyond what diodes can answer, so it gets a repeater every
# 250 um or less.
set mux [$block findInst $test_clock_mux]
set mux_input [$mux findITerm A0]
set port_net [$mux_input getNet]
set driver [$port_net getFirstOutput]
lassign [instance_centre [$driver getInst]] dx dy
lassign [instance_centre $mux] mx my
set length [expr {abs($mx - $dx) + abs($my - $dy)}]
set pieces [expr {int(ceil($length / (250.0 * [$block getDbUnitsPerMicron])))}]
set net $port_net
for {set piece 1} {$piece < $pieces} {incr piece} {
    set point [list [expr {$dx + ($mx - $dx) * $piece / $pieces}] [expr {$dy + ($my - $dy) * $piece / $pieces}]]
    set repeater [place_clock_buffer $clock_root_buffer "ras_clk_repeater_$piece" $point]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm X] getNet]
}
if {$net ne $port_net} {
    move_load $mux_input $net
}
utl::report [format "ras_clk port to multiplexer: %.0f um, %d repeaters" [expr {double($length) / [$block getDbUnitsPerMicron]}] [expr {$pieces - 1}]]
legalize_clear_of_columns $column_clearance

# Tree settings (clock_tree.tcl). A leaf group is a cluster of registers in
# a few neighbouring rows, or one macro clock pin. A region holds at most
# twelve leaf buffers. Star wires longer than 700 um get a repeater half way,
# since a trunk drawn round a blockage can run far longer than the hub-to-hub
# distance: in run r32 clk_stk_s1_15_net, 870 um from hub to hub, was drawn
# 1,685 um long and gave 0.567 ns of slew at ss_100C_1v60.
# A clock gate joins a net within 300 um of it.
# With these, every net stays under about 0.17 pF on the placement
# estimate, where a clkbuf_16 gives about 0.3 ns of slew at the slow corner.
# The leaf buffers are clkbuf_16 as well: with clkbuf_8, run r22s read
# 150.68 ps at tt_025C_1v80 on the 19 register clock pins of one leaf of
# 0.08 pF (0.240 ns at ss_100C_1v60), against sign-off's 150 ps there, and
# about 130 register clock pins stood above 130 ps.
set clock_settings [dict create \
    leaf         sky130_fd_sc_hd__clkbuf_16 \
    leaf_count   20 \
    leaf_span    120 \
    region       sky130_fd_sc_hd__clkbuf_16 \
    region_count 12 \
    star         sky130_fd_sc_hd__clkbuf_16 \
    repeat_over  700 \
    gate_reach   300]

# The gated trees of the SRAM clock pins reach macros up to 1,900 um apart,
# so their regions are held to 500 um as well. Their star wires get a
# repeater over 700 um too: in run r32 the 950 um wire from the output
# buffer's read gate driver to a macro at the column's end read 0.375 ns.
set gated_settings [dict replace $clock_settings region_span 500 repeat_over 700]

# A clock gate whose loads are all register clock pins stands at the leaf
# level: it is cloned once per leaf group of its registers (the groups that
# the tree builder makes for leaf buffers), each clone beside its group with
# the gate's own clock, enable and test enable, and each joins the ungated
# tree as a leaf buffer would, with no tree of its own. The registers of the
# output FIFO's eight entries, one write gate an entry, share one strip of
# about 75 by 800 um at the east edge, and a tree for each gate would put
# ten trunks of its own over that strip, eighty in all, besides those of the
# ungated tree. Gates that drive a macro's clock pin keep their tree.
proc register_only_gate {inst} {
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock] || $pin ni {CLK CLK_N} || [regexp {__s?dlclkp_} [$master getName]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

set leaf_gates {}
set clone_count 0
set columns [macro_columns]
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]] || ![register_only_gate $inst]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set regions [dict create]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        dict lappend regions [load_region $columns $iterm] [concat [clock_load_point $iterm] $iterm]
    }
    set groups {}
    set registers 0
    dict for {region points} $regions {
        incr registers [llength $points]
        foreach group [bisect_loads $points [dict get $clock_settings leaf_count] \
                [expr {int([dict get $clock_settings leaf_span] * [$block getDbUnitsPerMicron])}]] {
            lappend groups $group
        }
    }
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone_$index"]
            foreach pin {CLK GATE SCE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$inst getName]_clone_${index}_gclk"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach point $group {
                move_load [lindex $point 2] $net
            }
            incr clone_count
        }
        lassign [centre_of $group] x y
        set master [$gate getMaster]
        $gate setLocation [expr {round(min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]))}] \
            [expr {round(min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]))}]
        $gate setPlacementStatus PLACED
        lappend leaf_gates [$gate getName]
        incr index
    }
    utl::report [format "%s: a gate at each of %d leaf groups of %d registers" [$inst getName] [llength $groups] $registers]
}
utl::report "Clock gates at the leaf level: [llength $leaf_gates], $clone_count of them clones"

# The clones' enable and test enable nets are repaired as the scan enable
# was, before the trees stand.
estimate_parasitics -placement
repair_design

# Gated trees first, so that each gate joins the tree above it at the
# height that gives its registers the stage count of the ungated ones.
# Where a gate's output drives more than two buffers, or a buffer more than
# 300 um away, a star buffer beside the gate takes over its loads and counts
# as a stage below it: an sdlclkp_4 gave 0.401 ns of slew at ss_100C_1v60
# into four root buffers within 35 um (0.08 pF, run r30, u_ob_write_gate)
# and 0.663 ns into three 650 um away (0.145 pF, u_ob_read_gate), over the
# specification's 0.35 ns, while the gates with two root buffers near them
# stayed under it. A gate with a driver joins the tree one stage higher,
# which shortens its enable path by that stage.
set gate_driver_loads    2
set gate_driver_distance 300
set heights [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        continue
    }
    # A gate at the leaf level has no stage below its pin but itself
    if {[$inst getName] in $leaf_gates} {
        dict set heights [$inst getName] 1
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set prefix "clk_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
    set stages [build_clock_tree $gated_net $gated_settings {} $prefix]
    lassign [instance_centre $inst] gx gy
    set loads {}
    set farthest 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lappend loads $iterm
        lassign [clock_load_point $iterm] lx ly
        set farthest [expr {max($farthest, abs($lx - $gx) + abs($ly - $gy))}]
    }
    set farthest [expr {double($farthest) / [$block getDbUnitsPerMicron]}]
    if {[llength $loads] > $gate_driver_loads || $farthest > $gate_driver_distance} {
        set gate_driver [place_clock_buffer [dict get $gated_settings star] "${prefix}_driver" [list $gx $gy]]
        set driver_net [[$gate_driver findITerm X] getNet]
        foreach iterm $loads {
            move_load $iterm $driver_net
        }
        [$gate_driver findITerm A] connect $gated_net
        incr stages
        utl::report [format "%s: driver beside the gate for %d loads, the farthest %.0f um away" $prefix [llength $loads] $farthest]
    }
    dict set heights [$inst getName] [expr {$stages + 1}]
}
set mux [$block findInst $test_clock_mux]
build_clock_tree [[$mux findITerm X] getNet] $clock_settings {} clk_ras
build_clock_tree [[[$block findInst stk_clk_port_buffer] findITerm X] getNet] $clock_settings $heights clk_stk

# A trunk buffer under or beside a met4 strap has no room for the via stack
# from its pin up to the trunk layers: routing the trunks of a trial on run
# r12's placement left eight met4 spacing violations to the straps there. The
# buffers of the trees move clear of the straps, by 2 um, before they are
# legalized.
set strap_clearance [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set straps {}
foreach net [$block getNets] {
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
set moved 0
foreach inst [$block getInsts] {
    if {![string match clk_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {[$box yMax] < $sy0 || [$box yMin] > $sy1} {
            continue
        }
        if {[$box xMax] <= $sx0 - $strap_clearance || [$box xMin] >= $sx1 + $strap_clearance} {
            continue
        }
        set left  [expr {[$box xMax] - ($sx0 - $strap_clearance)}]
        set right [expr {($sx1 + $strap_clearance) - [$box xMin]}]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$left <= $right ? $x - $left : $x + $right}] $y
        incr moved
        break
    }
}
utl::report "Clock buffers moved clear of the met4 straps: $moved"
legalize_clear_of_columns $column_clearance

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# A clock net is a leaf net when a load is a register or latch clock pin or
# an SRAM clock pin, and a trunk net otherwise, as
# scripts/check_routing_layers.tcl counts them. Trunks take twice the minimum
# width on met4 and met5. A clock gate stands above its flops, so a net that
# reaches a gate's CLK pin is a trunk: until this was so, the nets of the
# tree's upper levels that also feed a gate were leaf nets, routed as
# signals, and in run r18 three gates' clock inputs read 0.354 ns at the end
# of 770 um of such a net (clk_stk_s1_4_net), against the specification's
# 0.35 ns.
create_ndr -name clock_trunk -width [list met4 *2 met5 *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc leaf_load {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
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

# The clock network is traced from the clock ports through buffers,
# inverters, clock gates (CLK to GCLK) and multiplexers (A0 or A1 to X), so
# that the port nets, the gates' outputs and the multiplexer's output count
# too, whatever signal type synthesis gave them.
proc clock_output {iterm} {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "A" && [regexp {__(clkbuf|clkinv|buf|inv)_} $cell]} {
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

set pending {}
foreach port $clock_ports {
    lappend pending [[$block findBTerm $port] getNet]
}
set trunk_count 0
set leaf_count  0
array unset visited
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$net getName])]} {
        continue
    }
    set visited([$net getName]) 1
    $net setSigType CLOCK
    set trunk 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[leaf_load $iterm]} {
            set trunk 0
        }
        set output [clock_output $iterm]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
    if {$trunk} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_count
    } else {
        incr leaf_count
    }
}
puts "clock nets: $trunk_count trunk, $leaf_count leaf"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize_clear_of_columns $column_clearance
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The test clock input of the ras_clk multiplexer moves up the stk_clk tree
# (clock_tree.tcl), which changes no functional-mode path.
tap_test_clock $test_clock_mux A1 A0 stk_clk ras_clk
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

if {$::env(CTS_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $setup_passes
    repair_timing -hold -hold_margin $hold_margin
    legalize_clear_of_columns $column_clearance
    check_placement -verbose
}
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
write_timing_reports 4_cts
report_clock_skew
report_clock_min_period

save_image -resolution 2.0 -display_option {Layers/met1 false} -display_option {Layers/li1 false} \
    $report_dir/4_cts.png

write_db $::env(OUT_DB)
