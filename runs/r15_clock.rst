.. ============================================================================
.. r15_clock.rst   trial t15 and run r15a: clock trees, trunks, overflow
.. ============================================================================

======================================================
Trial t15 and run r15a: clock trees, trunks, overflow
======================================================

1. Cause
========

Run r12's final database had 212 clock network pins over the
specification's 0.35 ns at ss_100C_1v60, stk_clk insertion from 3.11 to
4.84 ns and a skew of 1.02 ns (scripts/check_clock_tree.tcl). Reading its
trees on the placement estimate showed why. The tree builder's H-tree stops
when a branch holds fewer than 15 sink clusters, so each last branch drove
10 to 23 cluster buffers spread over 400 to 1,300 um (0.27 pF, 0.52 ns of
slew):

::

    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
    9 clkbuf_16  clknet_6_10_0_stk_clk_port_regs  loads 20  hpwl  790.1  worst_slew 0.525
    9 clkbuf_16  clknet_6_52_0_stk_clk_port_regs  loads 12  hpwl  993.8  worst_slew 0.478

The gated SRAM clocks had one buffer driving two macros 800 to 950 um apart,
the gates' own tree ("for macros") ran a 1,298 um root wire with three
delay buffers to match the register tree, and a register reached its clock
through nine to eleven clkbuf_16 stages of 0.33 to 0.59 ns each. No setting
of the builder gives its last branches fewer loads.

2. Trial t15: trees on run r12's placement
==========================================

Each step of trial t15 below rebuilt the trees on run r12's placed database
in a scratch checkout (``make cts``) and was read by
scripts/check_clock_tree.tcl in
functional mode at the slow corner on the placement estimate. Trials 1 and
2 kept the tree builder (clock_tree_synthesis); trials 3 to 10 used the
project's own builder, flow/clock_tree.tcl, in the forms given.

=====  ==========================================================  ======  ======  ===========
Trial  Change                                                      Pins    Worst   Insertion
                                                                   > 0.35  (ns)    (ns)
=====  ==========================================================  ======  ======  ===========
1      builder; gates and multiplexer at their loads' centre;      323     0.525   4.03 - 5.61
       macro clusters of one
2      as 1, two levels of sink clusters, 0.25 ns build slew       229     0.556   4.07 - 5.18
3      own builder, groups by level from the leaves up             48      0.737   3.85 - 5.48
4      as 3, spans growing by half above the listed levels         43      0.765   4.75 - 6.57
5      star tree by quadrant (medians, region span limit)          17      0.601   3.19 - 4.25
6      as 5, repeaters on star wires over 700 um                   8       0.449   3.60 - 4.61
7      regions by count only, root repeater                        70      0.636   3.09 - 4.18
8      gated trees with a span limit, series buffers at gates      44      0.599   3.07 - 5.21
9      geometric quadrants, test clock tapped within 400 um        0       0.350   3.31 - 4.63
10     gates join at their own height or above                     6       0.360   3.31 - 4.04
=====  ==========================================================  ======  ======  ===========

Trial 9 met the limit at every pin but left the gated registers 0.5 to 0.8
ns late: a gate joining a net below its own height got buffers in series
the wrong way round. Trial 10 corrected that, and its trees after the
stage's timing repair read setup +0.04 ns and hold +0.10 ns, against -0.72
ns and +0.10 ns for trial 6. The form of trial 10 went into the flow, with
two changes taken from the reading of its worst pins: the SRAM gates'
trees take star wires of up to 950 um without a repeater, and a gate joins
a net within 300 um.

3. The trees as built
=====================

flow/clock_tree.tcl builds each tree from the leaves up. Registers are
grouped by recursive halving into leaf groups of at most 20 within 120 um,
each driven by a clkbuf_8 at its centre; an SRAM clock pin is a leaf group
of its own, so its buffer sits beside the macro's face. The leaf buffers
are split by halving the longer side of their box, two halvings a level,
until no region holds more than twelve; a clkbuf_16 at each region's centre
drives its leaf buffers. Above the regions, each node of the split drives
each of its children from a clkbuf_16 of its own placed at the node's
centre, so that every such buffer drives one wire to one child. A level
whose wires run over 900 um gets a repeater half way on every wire of the
level. Every register of a tree therefore sees the same number of stages.
A clock gate's own tree is built first, and the gate joins the stk_clk tree
on a net with as many stages below it as the gate and its tree have.

4. Runs r15a, r15b and r15: the trees as built
==============================================

Run r15a is the first pass of the rebuild from synthesis on the RTL of
commit 79c19f5, with the macros still 1.1 um above the gcell grid (section
6); it stopped after the trunk routing. Run r15b started again from the
floorplan with the macros on the grid, the trunk nets traced from the ports
and the buffers of a hub 3 um apart; it was stopped in global routing once
it showed that both passes had sized the core from the netlist, over the
frozen outline. Run r15 started again with the frozen outline and a
repeater every 250 um on the ras_clk port wire (section 6). Its 4_cts stage
read:

::

    ras_clk port to multiplexer: 942 um, 3 repeaters
    clk_stk: 766 leaf buffers, 232 regions at depth 4, 8 stages
    clk_ras: 28 leaf buffers, 11 regions at depth 2, 5 stages
    clk_stk: u_ob_read_gate.u_icg joins at height 4 for 4, 39 um from the net's nearer end, 0 buffers in series
    Clock buffers moved clear of the met4 straps: 307

scripts/check_clock_tree.tcl on run r15's 4_cts database, functional mode,
slow corner, placement estimate:

::

    clock       sinks  timed buffers dummies gates muxes  min ins  max ins     skew
    stk_clk      8785   8598    1467       0     7     1    3.271    4.107    0.836
    ras_clk       187    187      62       0     0     1    3.542    3.867    0.325
    clock network pins checked 11746, over 0.35 ns 5
        0.355 ns  clk_stk_s2_11/A

The table compares the runs.

=====================================  =============  =============  =============  =============
Figure                                 Run r12        Run r15a       Run r15b       Run r15
=====================================  =============  =============  =============  =============
Clock pins over 0.35 ns (slow)         212 (rout.)    8              0              5
Worst clock pin slew (ns)              0.527          0.359          0.350          0.355
stk_clk insertion (ns)                 3.11 - 4.84    3.25 - 4.18    3.25 - 4.26    3.27 - 4.11
stk_clk skew (ns)                      1.02           0.93           1.02           0.84
ras_clk insertion (ns)                 n/a            2.43 - 2.64    2.80 - 3.16    3.54 - 3.87
Setup before and after the repair      n/a            -1.81, -0.23   -0.96, -0.09   -1.17, -0.32
Hold after the repair (ns)             +0.100 (r08)   +0.10          +0.10          +0.098
=====================================  =============  =============  =============  =============

Run r12's figures are from its routed and extracted database and the
others from the placement estimate, so they are not like for like. The five
pins over the limit in run r15 are the inputs of four star buffers at one
hub and the output that drives them, 5 ps over. The ras_clk tree is three
stages later than in run r15b because of the port wire's repeaters.

5. What limits insertion and skew
=================================

A clkbuf_16 stage at ss_100C_1v60 with the 1.11 late derate takes 0.29 ns
unloaded and 0.45 to 0.59 ns at 0.1 to 0.2 pF. Distributing the clock to
8,600 sinks over the 3.0 by 2.0 mm of registers with no net over about 0.17
pF takes eight stages below the port buffer (leaf, region, four star levels,
the root repeater), so insertion near 2 ns is not reachable with these
cells at that corner; the trees come to 3.2 to 4.2 ns. The skew comes from
the different wire loads of the region and star nets (0.05 to 0.17 pF), not
from the stage count, which is equal for every register.

6. Trunks routed first, and the overflow at the SRAM faces
==========================================================

Trial t15 went on from its trees (step 10) to the trunk routing of
flow/route_trunks.tcl and the global routing of the signals.

The trunks alone, with the router free on met1 to met5, ran 13.5 mm of
their 68 mm on met3 and 3.2 mm on met2 (trunk figure 73.63%), where a hop
on met3 saved two via stacks. With met1 to met3 blocked except a window
round each trunk pin the figure rose to 99.45%, and the router left 17
violations (10 iterations). On the step 10 trees (601 trunk nets) 8 met4
spacing violations stayed, each where a region driver's via stack stood
beside a met4 strap; run r15a, whose tree buffers move 2 um clear of the
straps, routed its 590 trunk nets with none:

::

    [INFO DRT-0199]   Number of violations = 0.
    5_0_trunks: 87.21 s, 3756928 KB peak

scripts/check_routing_layers.tcl on run r15a's trunks read 97.72%: the
rest were hops of up to 14 um on met1 to met3 through the windows of
neighbouring pins, which merged at 1.5 um, and nine trunk nets (the port
nets, the gates' and the multiplexer's outputs) had no rule, since the tree
stage gave it only to nets typed as clock. Run r15 traces the trunks from
the ports and uses 1.0 um windows.

Run r15b traced the trunks from the ports (612 nets) and kept the buffers
of a hub 3 um apart; its trunk routing put a diode beside each load pin of
the 97 trunk nets spanning over 300 um and ended with one met4 spacing
violation to a strap and three antenna nets, the worst the ras_clk port
net at 5,559 against 400 on met4 (one 940 um wire from the port buffer to
the multiplexer's input). A second session with diodes at the pins over
the ratio brought it to one net, the same, at 5,546: no number of diodes
answers that ratio, so run r15 puts a repeater every 250 um on that wire.
scripts/check_routing_layers.tcl read 96.89% on run r15b's trunks; the
2,495 um off met4 and met5 are hops of under 30 um on met1 to met3 near
pins, 934 shapes on 221 nets. Two ways of mending trunk antennas after the
routing failed in the same session: repair_antennas stopped on a signal 11
(the global router there knows only the trunks), and a second global
routing stopped on a signal 11 too; the stage therefore runs up to three
sessions, each from the tree stage's database.

With the trunks routed and their guides removed, 9,233 signal nets of one
area were routed round them in a scratch session: the router ended with 65
violations, every one within a trunk net itself (the trunk routing's own),
none between a signal and a trunk, and the trunks' wires unchanged.

Global routing of the signals then ended with 207 overflow:

::

    met2            993309        236636           23.82%             0 /  3 / 181
    Total          3258243        582082           17.86%             2 /  6 / 207

171 of the congested gcells lay in four rows, y = 517.5, 1007.4, 1497.3 and
1987.2 um, each across the top faces of the SRAMs (518.6, 1008.5, 1498.4
and 1988.3 um), with 0 or 1 of vertical capacity. The top faces sat 1.1 um
above a gcell boundary (macro_top_offset), so each of those rows held the
SRAM's met1 and met2 blockage, which ends 0.62 um inside the face, along
the macro's whole width. ``global_route -grid_origin {0 1100}`` was tried
first and moved nothing: the same nets in one trial with and without it
gave the same congestion report. A trial with the macros 1.1 um lower,
their top faces on the grid, left 4 congested gcells of the 171. Run r15
puts the macro top edges on the gcell grid (flow/config/stk.tcl).

7. Why run r12's last antenna net kept its ratio
================================================

check_antennas on run r12's final database, for the net ab0_rdata[21]
alone, gives the gate pin _144084_/A (nand2_1) these figures:

::

    Layer: met1
      Partial area ratio:  420.17
      Required ratio:  400.00 (Side area) (VIOLATED)
    Layer: met2
      Partial area ratio:   38.10
      Required ratio: 3125.96 (Side area)

The net has two diodes (ANTENNA_2435 and ANTENNA_3107, 12 to 19 um from
the gate), and they are credited from met2 on (a required ratio of 3,126
there) but not on met1: the router reached the diodes from the gate's long
met1 wire only through met2, so while met1 is etched the gate sees that
wire with no diode on it. A diode helps a met1 ratio only when it joins the
gate's met1 island on met1 or below, which the fix stage did not ask of the
router. Run r15 repairs antennas in the antenna stage after detailed
routing, where the diodes' nets are routed again with the gate's wire.

8. Run r15's trunks and global routing
======================================

Run r15 routed its 631 trunk nets in two sessions: the first, with a diode
beside each load of the 100 trunk nets over 300 um, left the test clock
multiplexer's two inputs over the ratio (1,077 and 819 against 400); the
second, with diodes at those pins too, left none:

::

    Trunk routing: 1 router violations, 2 antenna nets
    Trunk session 1: antenna pins written to build/flow/5_0_trunks_antenna_pins.txt, routing again
    Trunk antenna diodes: 104, at the loads of trunk nets over 300 um and at the pins of build/flow/5_0_trunks_antenna_pins.txt
    Trunk routing: 1 router violations, 0 antenna nets

The one violation left is a met4 spacing of 0.28 um between a region net
and a VGND strap at x = 748.76 um. scripts/check_routing_layers.tcl reads
96.76% (2,602 um off met4 and met5 at double width, in 959 shapes; 96.75%
before the padding change below). Sampled, the shapes off the trunk layers are via stacks and
short runs on met1 to met3 that stand 2 to 9 um from their own net's nearest
pin, inside the window of a neighbouring cell's trunk pin: the windows
block the lower layers for all trunks together, so one net can rise in
another's window. Routing the trunks in groups whose windows lie apart, a
session each, would close that; it is not yet done.

Global routing of the 119,888 other nets, with the macro top faces on the
gcell grid, ended without overflow after 20 of its 30 extra iterations:

::

    met1            961061        284552           29.61%             0 /  0 /  0
    met2           1002315        233717           23.32%             0 /  0 /  0
    met3            772278         68042            8.81%             0 /  0 /  0
    met4            533735         24549            4.60%             0 /  0 /  0
    Total          3269389        610860           18.68%             0 /  0 /  0

The repair that follows stopped on the clock gate u_ab_gate, which the
trunk stage had marked do-not-touch:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_ab_gate.enable

The trunk stage now locks the trunks' cells without marking them, and the
run went on from the trunk stage. That pass's global routing ended without
overflow too, and check_placement then stopped it on 98 cells that abutted
the trunk diodes, which the trunk stage had legalized without the flow's
placement padding; the trunk stage now legalizes them with it. The third
pass (commit 52de33c) ended its global routing without overflow again,
after 20 extra iterations, and its repair read:

::

    worst slack max -14.22
    final |  11 | 1134 | 101 | 15 | 186 | +0.2% | -2.523 | -51.8 | -28.1 | 181 | u_direction.normal_x_low_high_c9\[13\]$_DFFE_PN_/D
    stk_clk    setup wns   -2.523  tns    -33.705  endpoints  18147  hold wns 0.1  tns 0.000

The worst path runs through the direction unit's multiplier from
rsqrt_c8[10] to normal_x_low_high_c9[13], 14 ns of data path; the previous
pass, on nearly the same placement, read -0.598 ns after the repair, on a
rotator path. The path's timing report (5_1_grt_timing.rpt) ends in a chain
of eleven buffers that repair_design put on one long wire (wire38190 to
wire38200, 3.4 ns), from the multiplier's last gate to the capture flop:

::

    0.15   13.12 v _125603_/Y (sky130_fd_sc_hd__a21oi_4)
    0.37   13.49 v wire38200/X (sky130_fd_sc_hd__buf_4)
    ...
    0.35   16.50 v wire38190/X (sky130_fd_sc_hd__buf_4)

At placement that net was short (the path was not among the worst), so its
global route is a long detour; the 20 extra iterations that removed the
last overflow are the likely cause. Giving the router more room where it
detours (the 20 to 25% capacity held back on met1 and met2) is the next
step; it was not tried before the run went on to detailed routing.

9. Worst placed paths before and after the RTL changes
======================================================

The RTL changes of commits c8ff521 and 79c19f5 (the read-back grant, the
dash walker's offset walk, the fans beside short sub-segments) were timed
alone at the slow corner before they went in: stk_join_cap's worst slack
went from +4.477 to +4.501 ns with the first change and to +3.518 ns with
the second (a path from half_width that the earlier mapping had at +4.845
ns), and stk_dash_walker's from +5.345 to +5.422 ns (12.5 ns clock, 0.375 ns
uncertainty, 1.11 late derate, ss_100C_1v60). After detailed placement, with
ideal clocks, the worst stk_clk paths read as below.

============  =========================================================================  =======
Run           Worst path (start to end)                                                  Slack
============  =========================================================================  =======
r12 (before)  u_dash_walker.out_read to u_join_cap.s1_xy_high[21]                          -0.35
r12 (before)  u_dash_walker.out_read to u_join_cap.s1_xy_high[13]                          -0.20
r15 (after)   u_join_cap.g_rotator[0].u_rotator.vx_q[3] to ...u_rotator.xs_high[13]         -0.56
r15 (after)   u_join_cap.g_rotator[0].u_rotator.vx_q[3] to ...u_rotator.xs_high[17]         -0.51
============  =========================================================================  =======

The rotator path is in logic that the RTL changes did not touch; its slack
moves with the placement (run r15b's placement read -0.164 ns, and run
r15a's -1.522 ns on a path of the direction unit). The tree stage's repair
took run r15 to -0.324 ns.

10. Run r15's detailed routing stops on pins without access
============================================================

Detailed routing of the signals (5_2_route, met1 to met4, the trunks kept
as drawn) stopped after 230 s, in its first iteration with no violation
yet, on 16 pins for which the router found no access point:

::

    [ERROR DRT-1231] Pin _180977_/B does not have access point
    [ERROR DRT-1231] Pin clk_stk_leaf_43/X does not have access point
    5_2_route: failed

(Correction, runs/r16_route.rst, section 2: the cause given in the rest of
this paragraph was wrong. The antenna repair of global routing had left
wires built from the global routes on 98,626 signal nets, and their vias
took the access points; the trunks were not the cause.)
Seven of them are the outputs of leaf clock buffers, whose input is a trunk
pin with the trunk's via stack (and, on long trunks, a diode) beside it;
the nine others are data pins of cells next to trunk cells. The trunk
routing reaches its pins with via stacks that no other net yet competes
for, and a stack can cover the only access point of a neighbouring pin,
which the later router then cannot reach. The log also grew to 103 MB of
"marker bloat" warnings on met1 markers beside such cells. Not yet tried:
keeping the access points of the trunk cells' other pins free while the
trunks route (as blockages, or by routing those pins' first via with the
trunks), or leaving a site free beside each trunk pin. The run stopped
here.

A first attempt at it (run r15c, the trunk stage of this commit) blocks,
while the trunks route, the pins of other nets inside the trunk windows on
met1 and met2, grown by 0.3 um (8,148 pins). The trunk routing then left 6
violations instead of 1 (two with straps, four with those blockages, on
clk_stk_s2_57_net and ras_clk_repeater_3_net) and no antenna net. Global
routing again ended without overflow (worst slack -2.34 ns before the
repair, -0.642 ns after it), but the incremental reroute after the repair
stopped inside the router:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (88, 146) usage=65535 limit=3000

Gcell (88, 146) lies at x = 607 um, y = 1007.4 um, on the row that now
starts at u_ab1's top face; a usage of 65,535 is a count that went below
zero. Why was not found, and whether the blockages cure the missing access
points was not seen: the run stopped before detailed routing at the
landing of this record.

11. Not checked
===============

The shift mode and the fast corner were not read on the trials, only on the
run's final database. The slews and insertion above rest on the placement
estimate, with clock wires valued as met4; the trunks route on met4 and met5
at double width.
