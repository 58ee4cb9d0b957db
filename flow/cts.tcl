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
legalize_clear_of_columns $column_clearance

# The sink cluster buffer. The builder's own choice, clkbuf_16 (7.5 fF at its
# input), loaded the nets above the clusters to 0.48 ns of slew at the slow
# corner in run r07; clkbuf_8 (3.9 fF) drives a cluster of 20 flops within
# 60 um. A trial on run r07's placement, with the dummy loads left out too,
# read 0.218 ns worst on the placement estimate, against 0.299 ns for run
# r07's trees. (Set here rather than in the settings file, which every stage
# from the floorplan on depends on.)
set clock_sink_buffer sky130_fd_sc_hd__clkbuf_8

# Buffers every 300 um along the tree's long branches, placed by the tree
# builder, which balances them. Run r08's first trees left long wires to a
# post-tree repair_clock_nets, whose buffers (0.28 ns each at the slow
# corner) fell three to seven to a branch and spread stk_clk's insertion
# delay from 2.52 to 4.01 ns; with the builder's own buffers and no post-tree
# repair, a trial on the same placement read 2.03 to 2.76 ns at the registers
# (1.58 ns at the earliest SRAM), no clock pin over 0.35 ns, and setup +0.06
# ns after the tree's repair, against -0.358 ns (runs/r08_route.rst).
set clock_buffer_distance 300

# The trunk rule is assigned below by net, so the tree builder adds none.
# The builder adds no dummy loads: run r07's trees had 689, which balanced
# little (stk_clk skew 1.58 ns on the placement estimate, 1.48 ns without
# them in a trial) and loaded the nets above the clusters, whose slew was the
# worst of the trees.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -sink_clustering_buffer $clock_sink_buffer \
    -macro_clustering_size $clock_macro_cluster_size \
    -macro_clustering_max_diameter $clock_macro_cluster_diameter \
    -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
    -distance_between_buffers $clock_buffer_distance

set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] fanout.tcl]
move_sinks_to_leaves $clock_pin_slew_limit
# No repair_clock_nets after the tree: the builder buffers the long
# branches itself (clock_buffer_distance above).

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# A trunk net feeds only clock buffers and inverters. Every other clock net is
# a leaf, since it reaches a register, latch, clock gate, clock mux or SRAM.
# Trunks take twice the minimum width on met4 and met5, and global routing
# keeps them on the clock layers (met4 and met5), which it applies to every
# clock net that drives no register clock pin.
create_ndr -name clock_trunk -width [list met4 *2 met5 *2]
set trunk_rule [$block findNonDefaultRule clock_trunk]

proc clock_buffer_input {iterm} {
    set master [[$iterm getInst] getMaster]
    return [regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [$master getName]]
}

set trunk_count 0
set leaf_count  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set trunk 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {![clock_buffer_input $iterm]} {
            set trunk 0
        }
    }
    if {$trunk && $loads > 0} {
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
# (fanout.tcl), which changes no functional-mode path.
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
