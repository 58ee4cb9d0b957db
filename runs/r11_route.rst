.. ============================================================================
.. r11_route.rst   run r11: power grid clear of the SRAM faces, fix stage
..                 with SRAM input buffers and timing repair
.. ============================================================================

=========================================================
Run r11: met5 straps clear of the SRAM faces, fix stage 2
=========================================================

Flow of commits cb7bb31 (power grid) and 0ae165e (fix stage), rebuilt by
``make gds report views`` from the power grid on, in build/flow; sign-off
run r11s on its result.

1. What changed, and why
========================

- Power grid (flow/pdn.tcl). The met5 straps keep their pitch (108.8 um a
  net, a strap every 54.4 um), but their offset is chosen from the placed
  SRAMs: of the offsets on a 0.1 um grid, the one whose straps stand
  farthest from every SRAM's top and bottom face. Runs r08 to r10 had the
  offset at half a pitch, which put one strap 1.1 to 2.0 um outside a
  face of every SRAM (1.14 um above the top faces of the top row, 1.44,
  1.74 and 2.04 um above the next rows), and detailed routing put the vias
  from met5 down to met4 there on the SRAM's met4 blockage: the three
  violations that stayed open through runs r08, r09 and r10. The grid
  stage printed::

      pdn: met5 strap offset 33.3 um, nearest strap edge 15.78 um from an SRAM face

  The strap that had run above each face now runs in the middle of the
  73.36 um band between two SRAMs of a column. Placement does not see met5,
  so global placement, the trees and global routing came out as in run r08
  (the same 703 overflow, the same nine nets whose trunk rule global
  routing dropped, the same -0.727 ns after its repair).

- Fix stage (flow/fix.tcl), from the readings of run r10 and four scratch
  trials on run r10's ECO database (section 3).

2. Clock tree trials (scratch, not adopted)
===========================================

On run r08's placement, with the flow's tree (clusters of 20 within 60 um,
buffers every 300 um; 327 clock network pins over 0.35 ns, stk_clk
insertion 3.80 to 5.36 ns on the placement estimate, runs/r10_fix.rst,
section 2), a repair_clock_nets pass after the tree was tried, judged by
the own clock check on the placement estimate at ss_100C_1v60:

=========================  ==================  ===============  ==================
Tree                       Buffers added       Pins over 0.35   stk_clk insertion
=========================  ==================  ===============  ==================
flow (run r08's settings)  none                327              3.80 to 5.36 ns
repair, 300 um wires       109 in 51 nets      173              5.41 to 8.00 ns
repair, 200 um wires       288 in 107 nets     97               6.89 to 11.43 ns
=========================  ==================  ===============  ==================

The repair cut the pins over the limit but added 1.6 to 6.1 ns of
insertion, and the spread of the register arrivals grew to 2.59 and
4.54 ns (1.56 ns for the flow's tree); not adopted. The worst pins
of the routed trees in run r10 are the SRAM clock pins, on nets such as
clknet_1_0_0_u_vb0.clk0, whose clkbuf_16 in the band between u_ab1 and
u_ab0 drives u_vb1's clk0 pin about 800 um away (189 fF of wire, 0.577 ns
at the pin): the macro tree's clustering places its buffers far from the
SRAM pins. The tree is unchanged in run r11.

3. Fix stage trials (scratch, on run r10's ECO database)
========================================================

Each trial ran the stage's script on run r10's ECO database and its own
extraction (both corners), routed the changed nets with the ECO's router
(six or three threads), and was read by a fresh extraction and the flow's
timing (functional constraints, both corners) and antenna check. Run r10's
stage on the same database ended at setup -0.098 ns, 40 antenna nets and
8 slew pins (runs/r10_fix.rst).

- Trial 1: antenna repair first (757 diodes), a buffer beside each of the
  42 SRAM inputs that the antenna check named (buf_4; clkbuf_4 on the four
  SRAM clock pins among them), sizing, 4 SRAM output buffers, then setup
  repair to 0.1 ns (none needed, +0.122 ns) and hold repair (-0.054 ns
  after the SRAM clock buffers, 76 hold cells, +0.100 ns). 923 cells
  changed, 562 nets rerouted; the router took 33 minutes on six threads
  and ended at the 4 violations of the old grid at u_ab1 and g_ob[2].
  Read back: setup +0.097 ns, hold +0.087 ns, 5 antenna nets (one an SRAM
  input, u_vb1 din0[27], which the check had not named before the
  reroute), and 5 slew pins: 2 SRAM address pins (0.23 and 0.19 ns against
  0.15 ns) and the three pins of one new hold cell, a dlygate4sd3_1 beside
  its driver in the band between u_ab1 and u_ab0 that drove two loads 280
  um away (1.15 ns).
- Trial 2: as trial 1, with the nets that only gained a diode keeping their
  wires. The router's violations fell iteration by iteration exactly as in
  trial 1 (5023, 977, 926, 359, 261, ...); stopped after eight
  iterations, not read.
- Trial 3: as trial 1, with repair_design after the timing repair. It ran
  on wire load models for the new nets (EST-0027), found 200 slew and 4
  capacitance misses, sized 147 cells and put in 24 buffers, and took setup
  from +0.122 to -0.041 ns before routing; stopped before routing.
- Trial 4 (the committed stage): as trial 1, with the SRAM inputs within
  10% of their slew limit buffered too (6 more), and each new hold cell
  moved to the centre of its loads. 925 cells changed, 566 nets rerouted;
  router 4 violations (the old grid's). Read back: setup +0.070 ns, hold
  +0.089 ns, 8 antenna nets (two of them on the input of an SRAM input's
  buffer, one the SRAM input of trial 1), and no slew or capacitance miss.

4. The run
==========

``make gds report views`` from the power grid on (every earlier stage
was up to date), 12,550 s of stages in all:

==============  =========  ==========================================================
Stage           Time (s)   Reading
==============  =========  ==========================================================
2_2_pdn         12         offset 33.3 um, nearest strap edge 15.78 um from a face
3_1_global      1,789
3_place         249
4_cts           284        setup +0.06, hold +0.10 (placement estimate), as run r08
4_shift         90
5_1_grt         833        703 overflow, trunk rule dropped on 9 nets, -0.727 ns
                           after repair (as run r08); antenna rounds: 2,334 diodes,
                           502 jumpers
5_2_route       4,900      21 iterations on 12 threads: 52,213 28,675 26,735 3,895
                           1,501 1,105 935 882 681 383 239 133 106 106 106 106 94
                           452 172 31 28 (run r08: 4 at the end)
5_2_antenna     26         111 nets over the ratio (check only)
5_3_eco         1,666      before: setup -0.321 ns, hold +0.057 ns, 102 slew or
                           capacitance misses; 66 drivers sized, 3 cells for setup,
                           139 nets and 129 trunk nets rerouted; router 1,883 to 0
                           in 20 iterations
5_4_fix         2,223      see below; router 1 violation
6_report        77         setup +0.041 ns, hold +0.058 ns (stk_clk); ras_clk
                           +0.588, +0.171 ns; utilization 50.8%
==============  =========  ==========================================================

Detailed routing ended at 28 violations, not 4: 27 of them lie within
10 um of the east end of the band between u_ab1 and u_ab0 (x 731.5 to
738.4 um, by u_ab1's top face at 1,008.5 um and u_ab0's bottom face at
1,081.9 um), shorts and spacing among signal nets and clknet_1_1_0_ab_clk,
and one is a met5 short of the trunk nets clknet_6_55_0 and clknet_6_54_0
over g_ob[1] (2,343.9, 1,281.9 um). None touches an SRAM or a power strap.
The ECO's router, which works on the whole database, cleared all 28.

The fix stage, on the extraction of the ECO's database (setup +0.068 ns,
hold +0.053 ns in its reading)::

    fix: 765 diodes                      (116 nets over the ratio before)
    fix: 42 SRAM inputs buffered for the antenna ratio
    fix: 6 SRAM inputs buffered for slew
    fix: 36 drivers resized
    fix: 3 SRAM outputs buffered
    fix: after the edits, setup 0.068 ns, hold -0.101 ns
    [INFO RSZ-0032] Inserted 71 hold buffers.   (setup: 1 cell resized)
    fix: 71 new hold cells moved to the centre of their loads
    fix: 924 new, resized or moved cells, 547 nets routed again

Its router took 21 iterations (5,447 988 927 447 289 222 172 136 115 112
77 66 66 2 2 2 1 3 3 1 1) and left one violation: a met5 short of the
same two trunk nets, clknet_6_55_0 and clknet_6_54_0, at (2,370.62,
1,278.50) um, a 3.2 um square of their double-width wires. The ECO's
router had cleared it, and the fix stage's rerouted it, since it routes
every trunk net afresh. No violation lies at an SRAM face.

The flow's reading of the final database (6_report, both corners
extracted): setup +0.041 ns, hold +0.058 ns, and 16 slew pins at
ss_100C_1v60 up to 0.78 ns against 0.75 ns on two nets: _097340_/Y, whose
net carries nine of the fix stage's diodes, with its loads, and
hold30131/X (a dlygate4sd3_1, no stronger size) with place28220/A. The
layout picture of the final database is r11_final.png: the met5 straps
run through the middle of the bands between the SRAMs.

5. Sign-off (run r11s)
======================

``make signoff SIGNOFF_FLAGS=--record`` on run r11's final database and
GDS (flow of commit 0ae165e; every stage up to date). The pending rows were
written from the flow's readings before the run: the slack and drc rows of
run r10s were taken out, since the flow read setup +0.041 ns and its
router's checker no spacing miss. Sign-off took 52 minutes; the DRC deck
ended last, at 3,100 s.

::

    SIGNOFF FAIL stk (not signed off): 24 passed; failed: drc; open: routing,
    antenna, lvs, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

drc failed outside a row: the deck found three m5.2 markers, at x 2,332.20,
2,352.21 and 2,372.22 um and y 1,299.20 um, where the data net net28950
runs on met5 beside the trunk net clknet_6_55_0 (the routing check's three
spacing misses, which the flow's router checker had not reported). The
pending file now has a drc row for them. Every other miss stood under its
row.

=======================================  ===================  ===================
Figure                                   r10s                 r11s
=======================================  ===================  ===================
Checks passed                            23                   24 (slack passes)
Setup slack, worst mode and corner       -0.098 ns            +0.041 ns
Hold and removal slack, worst            +0.023 ns            +0.025 ns
stk_clk sink arrivals, ss_100C_1v60      not read             3.310 to 4.339 ns
Antenna nets                             40                   16
Kit DRC deck markers                     2 (m5.2)             3 (m5.2)
LVS                                      2 shorts             1 short
Router-rule misses, sign-off's checker   5                    4 (1 short, 3 spacing)
Slew misses, ss_100C_1v60                6 a mode (0.856 ns)  16 a mode (0.7765 ns)
Capacitance misses, ss_100C_1v60         none                 none
Power at the typical corner (estimate)   126.3 mW             126.4 mW
Static IR drop (estimate)                0.63%                0.64% (11.6 mV)
=======================================  ===================  ===================

The worst setup paths in sign-off (func, ss_100C_1v60, setup.rpt)::

    +0.0406  u_async_fifo.u_ras_reset_sync.stage2  ->  u_packer.space
    +0.1558  u_ab1.u_macro (read)                   ->  u_ab1.p0_rdata[31]
    +0.1902  u_dash_walker.out_read                 ->  u_join_cap.s1_xx_low[24]

The first is the path that run r10s missed by 0.098 ns; the second rests
on the typical-only SRAM view and is an estimate.

The stk_clk sink arrivals are the minimum and maximum of sign-off's timing
facts (sta.tsv) at the slow corner in func mode. All the routing, DRC and
LVS misses lie on met5 over g_ob[1], none at an SRAM face. The own checks
ran beside it: scan shift, reset and the floorplan check passed; clock
slew at the slow corner failed in both modes (212 network pins over 0.35
ns, worst 0.527 ns at the ras_clk mux output; stk_clk insertion 3.110 to
4.853 ns); the routing-layer check failed (trunk figure 76.00% over 135
trunk nets, 48 data nets with 230 wires or vias above met4). runs/signoff.csv
holds run r11s's figures.

What the next run needs, from these readings:

- A second routing round in the fix stage when its router ends with
  violations (section 6 cleared the short in 9 iterations).
- Data nets kept off met5 near trunks, or off met5 altogether: the three
  deck markers are a data net on met5 beside a trunk.
- A second antenna round for the 16 nets, and slew repair on the nets
  that the diodes load (_097340_ carries nine).
- Clock trees whose macro and gated branches have no long leaf wires
  (section 2).

6. A second routing round (scratch trial)
=========================================

The fix stage's router, run once more by hand on run r11's fix database
(eco_route.tcl unchanged, four threads, scratch folder; not through the
final stage or sign-off): the trunk nets lost their wires again and were
routed afresh, and the router went 1,304 10 7 5 5 1 1 1 1 0, ending clean
after 9 iterations (9 minutes of routing). Read back by a fresh
extraction: setup +0.039 ns, hold +0.056 ns, 16 antenna nets and 16 slew
pins, as run r11's final database. A second round after a router that
ends with violations would have closed run r11's routing and LVS; the flow
does not run one yet.

7. Sign-off again (run r11b)
============================

``make signoff SIGNOFF_FLAGS=--record`` once more on run r11's final
database and GDS, at commit 7f16a4c (flow of commit 0ae165e; every stage
up to date, nothing rebuilt), with the drc row back in the pending file.
Sign-off took 47 minutes::

    SIGNOFF OPEN stk (not signed off): 24 passed; open: routing, antenna,
    drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

Every figure equalled run r11s's (runs/signoff.csv unchanged by
--record): routing open on the met5 short of clknet_6_54_0 and
clknet_6_55_0 and the three met5 spacing misses with net28950; lvs on the
same short; antenna on 16 nets; drc on the three m5.2 markers; electrical
on 16 slew pins a mode (worst 0.7765 ns at ANTENNA_2345/DIODE and
ANTENNA_2343/DIODE). Each stood under its pending row, so no check failed.
The own checks read as in run r11s: scan shift, reset and floorplan
passed; clock slew at the slow corner and the routing-layer check
failed.
