.. ============================================================================
.. r08_route.rst   balanced clock trees, shift-mode repair, repair at global route
.. ============================================================================

===================================================================
Run r08: clock trees buffered by the builder, repair on global routes
===================================================================

1. What was run
===============

``make all`` from a clean build folder (synthesis to the hand-off views),
with the flow of commit def92d1: clkbuf_8 sink cluster buffers and no dummy
loads in the clock trees, buffers every 300 um placed by the tree builder
and no ``repair_clock_nets`` after it, hold and removal repair in shift mode
in a stage of its own (4_shift), repair on the global routes before
detailed routing, the trunk rule kept through the antenna reroutes, decaps
beside an and2_0 replaced by fill cells, and the hand-off views (6_views).
Eight threads, twelve for detailed routing. Synthesis, floorplan and
placement repeat run r06's (placed setup -0.349 ns, TNS -0.805 ns, 165,446
instances, utilization 50.3%).

2. Clock trees
==============

The first clock-tree stage of this run, with the flow of commit 6411698
(the builder's tree, then ``repair_clock_nets -max_wire_length 400``),
read setup -0.358 ns after its repair. Two trials on the same placement
(four threads each, in a scratch folder, with the tree's repair on) changed
only the tree. The project's clock-tree check (scripts/check_clock_tree.tcl,
func mode, ss_100C_1v60, placement estimate) read the table below. Its
insertion and slew rows are void: the check then estimated the parasitics
before it propagated the clocks, so the clock nets had no wires in the
estimate (found and mended in run r10; with the check mended, trial 2's tree,
which is run r08's 4_cts database, reads 3.80 to 5.36 ns and 327 pins over
0.35 ns). The setup and hold rows come from the flow and stand.

===========================================  ==========  ==========  ==========
Figure                                       first tree  trial 1     trial 2
===========================================  ==========  ==========  ==========
Builder buffers every 300 um                 no          yes         yes
repair_clock_nets after the tree             yes         yes         no
stk_clk insertion, min to max (ns)           2.52-4.01   2.35-3.80   1.58-2.76
stk_clk skew over all sinks (ns)             1.484       1.457       1.180
Clock buffers in the stk_clk tree            980         989         923
Clock network pins over 0.35 ns              0           0           0
stk_clk setup after the tree's repair (ns)   -0.358      -0.658      +0.060
Hold buffers from the tree's repair          360         102         197
===========================================  ==========  ==========  ==========

A dump of every register sink's latency (the same check, one line a sink)
gave these spreads, in ns:

=====================================  ==========  ==========
Register sinks of stk_clk (8,399)      first tree  trial 2
=====================================  ==========  ==========
1st percentile                         2.621       2.047
Median                                 2.953       2.535
95th percentile                        3.342       2.619
99th percentile                        3.482       2.632
Within 0.3 ns of the median            6,851       8,247
=====================================  ==========  ==========

In the first tree 1,558 registers were clocked at 3.125 ns or later. The
buffers that ``repair_clock_nets`` adds after the tree come in wires that
the builder balanced as bare wire; dropping them (trial 2), with the
builder buffering those branches itself, took the late tail away. The
12 SRAM clock pins lie between 1.58 and 2.46 ns in trial 2 (the builder's
macro tree is early). Trial 2 became the flow (commit def92d1), and the
stage repeated its figures at eight threads (+0.060 ns, 197 hold buffers,
144 trunk and 804 leaf clock nets).

3. Shift-mode hold and removal (4_shift)
========================================

The shift-mode constraints in a session of their own, after the tree: hold
and removal from -1.61 ns to +0.10 ns on the placement estimate with 22
hold buffers (margin 0.10 ns); setup in shift mode +1.33 ns afterwards.
A first try with a 0.20 ns margin, on the trees of commit d70bbae, had put
in 1,574 buffers for 1,641 endpoints, most of them left between 0.10 and
0.20 ns by the functional repair.

4. Global routing and repair on the global routes (5_1_grt)
===========================================================

::

    Total          3550167        573009           16.14%             9 /  7 / 703
    [INFO GRT-0018] Total wirelength: 5609989 um
    worst slack max -1.58
    worst slack min 0.10

Overflow 703 (829 in runs r06 and r07), in the gcells at the SRAM faces as
before. The router took the trunk rule off nine nets where they
overflowed (clknet_4_14_0, clknet_4_15_0, clknet_6_4_0, clknet_6_56_0,
clknet_6_57_0, clknet_6_61_0 and clknet_6_62_0 of the stk_clk register
tree, u_vb0.clk0 and ab_clk). On the global-route estimate setup fell from
+0.060 ns after the tree to -1.58 ns. The repair on the global routes then
found 682 slew and 29 capacitance misses (560 cells resized, 126 buffers),
and setup at 418 endpoints (-1.497 ns at its start; 629 resized, 49
buffers, 10 clones, 3 buffers removed), with no hold miss. Antenna repair
on the routes ran three rounds, each with layer jumpers first and diodes
after (459, 39 and 4 jumpers; 1,726, 447 and 161 diodes), and left 28 nets
that it reports as unrepairable (GRT-0243, nets that already carry
diodes). The stage ended at::

    stk_clk    setup wns   -0.727  tns     -5.485  endpoints  17774  hold wns 0.08  tns 0.000
    ras_clk    setup wns    0.561  tns      0.000  endpoints    657  hold wns 0.171  tns 0.000
    utilization 50.8 % (cells, taps and macros over the core)
    instances 169153

in 581 s. The worst path (u_join_cap.g_rotator[0].u_rotator.vx_q[0] to
xc_high[22], both in one rotator) was read again on the stage's database
by a probe (flow constraints, derates, slow corner), first on the placement
estimate and then on a fresh global route:

=======================================  ============  ============
Figure                                   placement     global route
=======================================  ============  ============
Launch clock at vx_q[0] (ns)             4.158         4.272
Capture clock at xc_high[22] (ns)        3.162         3.227
Data arrival (ns)                        14.193        15.525
Slack (ns)                               +0.767        -0.513
=======================================  ============  ============

The global routes add 1.3 ns to the data path, spread as 0.02 to 0.05 ns
over each of its 34 stages (more wire capacitance on every net), and little
to the clock. The launch clock is 1.0 ns after the capture clock: the two
registers hang on the two halves of the register tree, which part at its
root buffer, so the late (1.11) and early (0.95) clock derates count over
the whole tree below it (about 0.5 ns), and clkbuf_6_10_0 on the launch
side drives 21 loads and 0.265 pF (0.60 ns, against 0.31 ns for
clkbuf_6_42_0 on the capture side with 8 loads).

Detailed routing then read setup -0.370 ns extracted (section 6): the
global-route estimate was pessimistic by 0.36 ns on this design.

5. Detailed routing (5_2_route)
===============================

=================================  ==============  ==============
Figure                             r07             r08
=================================  ==============  ==============
Violations after iteration 0       not recorded    52,202
Violations after iteration 3       4,283           4,217
Violations at the end              46 (iter. 17)   4 (iter. 17)
Run time                           7,607 s (12     2,309 s (12
                                   threads,        threads)
                                   shared)
Antenna nets after routing         117             122
=================================  ==============  ==============

The four violations left::

    Short          u_ab1.u_macro and net2273, met4, (567.03, 1007.51) and (566.59, 1007.51)
    Short          VPWR and clknet_6_57_0_stk_clk_port_regs, met5, (2638.34, 1010.24)
    Metal Spacing  VPWR and net2273, met5, (566.38, 1008.90)

They sit at u_ab1's top face and at the top face of g_ob[2], where run
r07's did; clknet_6_57_0 is one of the nine trunk nets whose rule the
global router dropped. The antenna stage renamed 32 port buffers and
their nets and found 122 nets over the ratio (it checks only).

6. ECO (5_3_eco)
================

The extraction of the routed database (5_2_spef) gave::

    eco: before, setup -0.370 ns, hold 0.036 ns
    eco: before, 74 slew or capacitance misses

against -1.208 ns, -0.074 ns and 282 misses in run r07. The repair
resized 40 cells and added 63 buffers for 117 slew and 4 capacitance
misses (with the ECO's margins), and resized 3 cells for the one setup
endpoint left (u_packer.space; +0.131 ns on the ECO's estimate); hold
needed nothing. Legalization placed 106 cells (the new and resized ones), moving them
at most 82.7 um, and 251
nets were routed again. The router ran in one session without a DRT-1231
stop and ended at the same four violations as detailed routing. The stage
took 991 s.

7. Final timing in the flow
===========================

The final database, extracted at each corner in sessions of their own
(6_spef, 6_report, flow constraints with scan_en free)::

    Found 390 unannotated drivers.
    Found 6 partially unannotated drivers.
    stk_clk    setup wns    0.146  tns      0.000  endpoints  17766  hold wns 0.005  tns 0.000
    ras_clk    setup wns    0.584  tns      0.000  endpoints    657  hold wns 0.17  tns 0.000
    utilization 50.8 % (cells, taps and macros over the core)

Setup and hold are met in the flow's reading, against -3.212 ns in run
r07. The 390 unannotated drivers drive nets without a load: 303 SRAM
read-data outputs, 79 tie-cell outputs and the port buffers of
in_data[32] to in_data[39]; the 6 partially unannotated ones are trunk nets:
clkbuf_0_ab_clk, and clkbuf_6_10_0, 6_21_0, 6_25_0, 6_57_0 and 6_61_0 of
the stk_clk register tree. The shift-mode constraints, timed by a probe
on the routed database before the ECO with its extraction, read hold
+0.028 ns (u_async_fifo.g_read_sync[0].u_sync.stage1 D) and removal
+0.245 ns (ras_rst_n to u_async_fifo.g_write_sync[1].u_sync.stage1
RESET_B), against -0.416 ns and -2.204 ns in run r07s.

The layout picture of the final database is r08_final.png.

8. Sign-off (run r08s)
======================

``make signoff SIGNOFF_FLAGS=--record`` on run r08's final database and
GDS, with every stage up to date (flow of commit def92d1, pending rows of
run r07s). Sign-off took 42 minutes; the DRC deck ended last, at 2,549 s.

::

    SIGNOFF FAIL stk (not signed off): 21 passed; failed: slack, clocks; open:
    routing, antenna, drc, lvs, parasitics, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

slack and clocks failed only on their pending rows, written for run r07s:
nothing failed under them, and every item of their own passed.

=======================================  ===================  ===================
Figure                                   r07s                 r08s
=======================================  ===================  ===================
Setup slack, worst mode and corner       -3.244 ns            +0.159 ns
Hold and removal slack, worst            -2.204 ns (shift)    +0.005 ns
Clock skew, sign-off's figure            not recorded         0.989 ns
Clock slew at tt_025C_1v80, worst        193 ps               137 ps
Antenna nets                             137                  121
Kit DRC deck markers                     22                   16
LVS                                      6 opens, 2 shorts    6 opens, 1 short
Slew misses, ss_100C_1v60                165 (8.789 ns)       31 (3.82 ns)
Capacitance misses, ss_100C_1v60         18 (497.7 fF)        6 (208.9 fF)
Nets without parasitics                  6 open trunk nets    6 open trunk nets
Power at the typical corner (estimate)   137.6 mW             126.2 mW
Static IR drop (estimate)                0.71%                0.63%
=======================================  ===================  ===================

The misses, read in the sign-off reports:

- Six trunk nets are open again (clknet_0_ab_clk and clknet_6_10_0,
  6_21_0, 6_25_0, 6_57_0 and 6_61_0 of the stk_clk register tree), with
  9 m4.4a, 2 m5.1 and 2 m5.4 deck markers on their met4 and met5 pieces.
  The extraction of the routed database before the ECO (5_2_spef) had no
  partially annotated net; the ECO's database had the six. A decoding of
  clknet_6_10_0's wire in both databases showed the same 189 points but
  segments removed and others added: the ECO's router, mending the wires
  round the nets that it routed, rewrote pieces of these double-width
  wires and left via stacks ending on met4 stubs (one at 1,733.74,
  600.78 um). Trunk nets kept whole through run r06, whose ECO was off,
  and were open in runs r07 and r08, whose ECO ran: the ECO's router is
  the cause, and the keeping of the rule through antenna repair (this
  run) was not.
- One short (VPWR with clknet_6_57_0 on met5 at 2,639.94, 1,010.65 um, by
  g_ob[2]'s top face) and the met4 short of net2273 with u_ab1 at its top
  face (567.18, 1,007.70 um), the router's last violations; three m5.2
  markers at (729.96, 1,047.60), (808.74, 1,074.80) and (567.18,
  1,009.57) um.
- 121 antenna nets (worst _004779_ on met1 at u_join_cap.start_y[10] D,
  ratio 1,800 against 400).
- 31 slew and 6 capacitance misses at ss_100C_1v60, the worst on nets
  that the ECO's repair_design made: wire30491, a clkbuf_1 that it put at
  (697.36, 584.80) um, drives two loads at (480, 1,072) um in the band
  between u_ab1 and u_ab0, 209 fF and 3.82 ns; wire30493 and wire30496 to
  wire30500 likewise. The nets that repair_design makes have no
  parasitics in the ECO's session (EST-0027: wire load models). Before the
  ECO, 22 pins were over 0.75 ns, the worst at 1.26 ns.

The own checks ran beside it: scan shift, reset and the floorplan check
passed; clock slew at the slow corner failed in both modes (161 pins over
0.35 ns, worst 0.525 ns at u_ras_clock_mux.u_mux X and the ras_clk root
buffer, 0.50 ns at the vertex banks' SRAM clock pins; stk_clk insertion
3.038 to 4.367 ns); the routing-layer check failed (trunk figure 78.73%,
from 47.43%; 40 data nets with 163 wires or vias above met4).

9. What followed
================

Two trials on run r08's routed database, each in a scratch folder:

- The ECO's router with every trunk net's wire destroyed first, so that
  it routes them afresh (on the ECO's placed database of this run, twelve
  threads beside the sign-off): 17 iterations, 48 minutes, the same four
  violations at the end, and no partially annotated net in a fresh
  extraction (against six before).
- The ECO with driver sizing in place of repair_design (four threads):
  62 drivers over a limit, 60 resized in the first round, 4 of 7 in the
  second, none of 3 in the third; the three left drive two SRAM address
  pins (0.23 and 0.19 ns against 0.15 ns) and one SRAM read-data pin
  (capacitance); the setup repair resized 3 cells as before, and 137 nets
  were routed again (251 in run r08).

A first form of the second trial, repair_design on global-route
parasitics after the incremental global route, stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_113895_/Y' and net '_035110_' at grid (852150, 1273050): found route to 1 pins, expected 2

Both changes went into the flow at commit 921e520.
