.. ============================================================================
.. r10_fix.rst   fix stage after the ECO; met5 blockages over the SRAMs tried
.. ============================================================================

=====================================================================
Run r10: a fix stage after the ECO, and blockages over the SRAMs tried
=====================================================================

1. What was run
===============

Three things, in this order, on run r09's build folder:

- r10a: routing blockages on met5 over the eight SRAMs, first in the ECO's
  router only (``make``, a working copy that was not committed), then from
  global routing on (``make``, flow of commit 0e332d4). Both attempts were
  stopped or dropped; sections 3 and 4.
- Scratch trials of the fix stage and of a rip-up of the router's last
  violating nets on run r09's ECO database (section 5), and of four clock
  tree settings on run r08's placement (section 2).
- r10: the fix stage (``flow/fix.tcl``, routed by ``flow/eco_route.tcl``)
  on run r09's ECO database, and the final, extraction, report, GDS and
  view stages after it (sections 6 to 8).

Run r10a had overwritten the build folder's global and detailed routes when
it was dropped, so run r09's ECO database was taken back from its final
database (build/flow/final.odb of run r09, saved beforehand) by deleting
its 351,883 filler and decap cells, which the final stage alone adds. The
fix stage then ran by hand with the Makefile's commands and run r09's
extraction of its final database (the same nets); the later stages ran by
``make -o fix gds report views``, which takes the fix stage's database as
it stands. The ECO router's report that names the nets to rip up had been
removed by the r10a attempt, so the stage read a copy written from run
r09's record of its four violations (runs/r09_eco.rst, section 3). With
the blockages taken out again, the committed flow's scripts up to the ECO
are those of runs r08 and r09, followed by this fix stage; a rebuild by
make from a clean folder was not run.

2. The clock check left the tree's wires out
============================================

The own clock-tree check (scripts/check_clock_tree.tcl) estimated the
parasitics of unrouted databases before it propagated the clocks, and the
estimate leaves out the nets of ideal clocks. Its placement-estimate
figures in runs r07 and r08 (no pin over 0.35 ns, 1.58 to 2.76 ns of
stk_clk insertion) were therefore those of trees without wires; a single
path read 4.08 ns at one register on run r08's 5_1_grt database with the
wires estimated. With the clocks propagated first (commit 0e332d4), the check
reads on run r08's 4_cts database::

    stk_clk      8598   8411     923       0     7     1    3.796    5.360    1.563     3.31
    ras_clk       187    187      28       0     0     1    3.113    3.245    0.133     0.67
    clock network pins checked 10465, over 0.35 ns 327
    FAIL  327 clock network pins over 0.35 ns, worst 0.828 ns

The check of routed databases extracts first and was not affected (run
r09: 3.052 to 4.428 ns, 182 pins). Four scratch trees on run r08's
placement (three threads each, no repair after the tree), judged by the
mended check on the placement estimate:

=========================================  ==========  ==========  ==========  ==========
Tree settings                              v0 (flow)   v1          v2          v3
=========================================  ==========  ==========  ==========  ==========
Sink clusters, size and diameter (um)      20, 60      12, 50      20, 60      12, 50
Builder buffer every (um)                  300         200         150         300
stk_clk insertion, min to max (ns)         3.80-5.36   4.93-6.48   5.16-6.88   4.04-5.72
Clock buffers in the stk_clk tree          923         1,324       1,015       1,302
Clock network pins over 0.35 ns            327         89          319         97
stk_clk setup before repair (ns)           -0.781      -0.818      -1.616      -0.999
=========================================  ==========  ==========  ==========  ==========

Smaller clusters remove most of the misses at the last trunk level. What
v3 leaves is long wires with one to three loads at the top of the tree
(clknet_1_0_0_stk_clk_port_regs, 0.866 ns), the ras_clk multiplexer's
output (a mux2_4 driving the root wire, 0.828 ns), the output-bank read
gate's output and the port buffer's net. None of these settings is in the
flow yet.

3. Blockages in the ECO's router only (r10a, first attempt)
===========================================================

Each of run r09's three routing items is a via from met5 down to met4 at an
SRAM face: net2273 crossed u_ab1 on met5 and came down onto u_ab1's met4
blockage at its top face, and the trunk clknet_6_57_0 crossed g_ob[2] so.
One met5 strap of the power grid runs 1.1 to 2.0 um outside the top or
bottom face of every SRAM (1.74 um above u_ab1 and g_ob[2]), too near for a
via between the face and the strap. On run r09's ECO database 7 signal nets
(1,775 um) and 4 trunk nets (2,499 um: clknet_6_52_0, 6_54_0, 6_55_0 and
6_57_0) crossed SRAMs on met5.

A met5 blockage over each SRAM in the ECO's routing session only, on the
guides of run r08's global routing, did not converge::

    iteration   0: 2,912     3: 329     5: 248     8: 219    11 to 15: 215
    Short  met1 72, met2 86, met3 17, met4 17, met5 11; Metal Spacing 12

It was stopped at the 15th iteration (run r09's ECO router was at 6 by its
7th).

4. Blockages from global routing on (r10a, second attempt)
==========================================================

With the blockages in place before global routing (and removed by the final
stage), global routing gave the same figures as run r08: 703 overflow, the
trunk rule dropped on 9 nets, -0.727 ns after its repair. Detailed routing
took 4,624 s and ended at 224 violations (4 in run r08)::

    Short met2 103, met1 95, met4 6, met3 5; Metal Spacing met1 7, met2 5, met4 3
    sources: g_ob[1].u_ob.u_macro 155, clknet_6_52_0 43, net28950 40,
    net29131 33, clknet_6_54_0 30, clknet_1_1_0_stk_clk_port 25,
    g_ob[2].u_ob.u_macro 25, clknet_6_55_0 18

The nets that had crossed the SRAMs on met5 now cross them on met1 and
met2, through the SRAMs' blockages: with every layer blocked over the
SRAM, global routing (with -allow_congestion) still ran their guides
straight across, and the detailed router followed them. The blockages were
taken out of the flow again.

5. Scratch trials on run r09's ECO database
===========================================

- Rip-up: the wires of net2273 and clknet_6_57_0 removed and the router
  run again (six threads, 4 minutes): the same four violations, the VPWR
  short moved from 2,574.86 to 2,595.10 um.
- The fix stage's first form (sizing without margin, two SRAM outputs
  buffered, 757 diodes, the two nets ripped; 760 cells new or resized and
  none moved by legalization, 253 nets rerouted with the trunk nets): the
  router ended at the same four violations. Its session stopped before
  writing the database, because its script was edited while it ran, so
  its antenna result was not read.

6. Fix stage (5_4_fix)
======================

On run r09's ECO database and extraction (setup +0.122 ns, hold +0.041 ns
in the flow's reading):

::

    fix: 46 drivers resized
    fix: not sized: 8 drivers with no stronger size (buf_16, dlygate4sd3_1,
         dlymetal6s2s_1, o211ai_4)
    fix: SRAM output limit 27.56 fF, buffered above 24.80 fF
    fix: g_ob\[2\].u_ob.u_macro/dout1[26] 29.61 fF, buffer fix_sram_buffer_2
    fix: u_ab0.u_macro/dout0[17] 29.05 fF, buffer fix_sram_buffer_3
         (and dout1[9] at 24.87 fF and dout1[19] at 25.26 fF of g_ob[2])
    fix: 4 SRAM outputs buffered
    [INFO ANT-0002] Found 125 net violations.
    [INFO GRT-0012] Found 249 antenna violations.   (with the 30% margin)
    [INFO GRT-0015] Inserted 765 diodes.
    fix: 2 nets named in the ECO router's violations: net2273 clknet_6_57_0_stk_clk_port_regs
    fix: 815 new, resized or moved cells, 373 nets routed again

The sizing reads the constraints' 0.75 ns data slew limit tightened by
the 10% margin (0.675 ns) in its own session. Legalization, with every
unchanged cell locked, moved the new and resized cells at most 40.9 um.
The first run of the stage stopped at the SRAM outputs, because report_net
prints its report rather than returning it; the stage now keeps it with
tee.

7. The fix stage's router
=========================

One session (no DRT-1231 stop), 39 minutes on twelve threads. As in the
ECO, the trunk nets were routed afresh: the session removed the wires of
123, and the stage itself those of the trunk nets that it had touched.
Violations by iteration::

    5552 1464 1359 627 540 356 290 281 273 273 133 83 72 72 7 7 5 9 5 5 5

It converged more slowly than run r09's ECO router (6 by its 7th
iteration) and ended at five::

    Short          u_ab1.u_macro and net2273, met4, (473.19, 1007.51) and (472.75, 1007.51)
    Metal Spacing  VPWR and net2273, met5, (472.54, 1008.90)
    Short          VPWR and clknet_6_57_0_stk_clk_port_regs, met5, (2590.50, 1010.24)
    Short          _070526_ and net28768, met2, (735.24, 1078.58)

The three trap vias of run r09 came back 94 um and 16 um from where they
were; ripping the two nets up does not move them off the faces. The met2
short is new, beside u_ab0's bottom-right corner. The flow's antenna check
of the routed database (the command that sign-off runs) reads::

    [INFO ANT-0002] Found 40 net violations.
    [INFO ANT-0001] Found 42 pin violations.

against 121 nets in run r09s. 28 of the 40 are SRAM inputs (din0, csb0,
csb1) on met4 and met5 with required ratios of 3,487 to 11,320 that one
round of diodes did not bring down; 24 of the 40 were in run r09s's list
too.

8. Final timing in the flow
===========================

::

    stk_clk    setup wns   -0.098  tns     -0.098  endpoints  17766  hold wns 0.025  tns 0.000
    ras_clk    setup wns    0.581  tns      0.000  endpoints    657  hold wns 0.17  tns 0.000
    utilization 50.8 % (cells, taps and macros over the core)

The one failing endpoint is u_packer.space, launched by
u_async_fifo.u_ras_reset_sync.stage2 through clkbuf_6_57_0, the trunk whose
wires the stage ripped up: run r09 met it by +0.122 ns, after its ECO had
resized three cells on it. The fix stage repairs no setup, and its sizing,
diodes and rerouting took 0.22 ns from this path. A probe of the final
database with its extraction (both corners, the functional constraints)
found 8 slew pins over their limits at ss_100C_1v60:
g_ob[2].u_ob.u_macro/din0[19] at 0.86 ns (a rerouted net), two SRAM
address pins over 0.15 ns, and five pins at 0.76 to 0.77 ns. The layout
picture of the final database is r10_final.png.

9. Sign-off (run r10s)
======================

``make -o fix signoff SIGNOFF_FLAGS=--record`` on run r10's final database
and GDS (flow of commit 9205b03; pending rows written from the flow's
figures before the run and reworded to sign-off's figures after it, with
the same keys). Sign-off took 44 minutes; the DRC deck ended last, at
2,614 s.

::

    SIGNOFF OPEN stk (not signed off): 23 passed; open: routing, antenna, drc,
    lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss stands under a pending row; nothing failed outside them.

=======================================  ===================  ===================
Figure                                   r09s                 r10s
=======================================  ===================  ===================
Checks passed                            24                   23
Setup slack, worst mode and corner       +0.149 ns            -0.098 ns (1 endpoint)
Hold and removal slack, worst            +0.030 ns            +0.023 ns
Clock skew, sign-off's figure            1.010 ns             1.008 ns
Clock slew at tt_025C_1v80, worst        136 ps               136 ps
Antenna nets                             121                  40
Kit DRC deck markers                     1 (m5.2)             2 (m5.2)
LVS                                      1 short              2 shorts
Router violations, sign-off's checker    3                    5
Slew misses, ss_100C_1v60                2 (0.841 ns)         6 a mode (0.856 ns)
Capacitance misses, ss_100C_1v60         2 SRAM outputs       none
Power at the typical corner (estimate)   126.3 mW             126.3 mW
Static IR drop (estimate)                0.63%                0.63%
=======================================  ===================  ===================

The fix stage cured the capacitance misses and two thirds of the antenna
nets, and cost the setup slack of one path, one more router short and four
more slew pins; the three trap vias at the SRAM faces stayed. The own
checks ran beside it: scan shift, reset and the floorplan check passed;
clock slew at the slow corner failed in both modes (229 pins over 0.35 ns,
worst 0.563 ns at u_vb0.u_macro/clk0, 182 in run r09: the diodes of the fix
stage sit on clock nets too); the routing-layer check failed (trunk figure
81.00%, 45 data nets with 191 wires or vias above met4).

What the next run needs, from these readings:

- A setup repair inside the fix stage, after its sizing and diodes, and
  repair_antennas left off clock nets or followed by a slew check there.
- A second round of diodes for the SRAM inputs (section 10).
- The met5 straps kept clear of the SRAM faces in the power grid, so that
  a via fits between face and strap, in place of blockages.
- Clock trees judged by the mended check (section 2).

10. A second round of the fix stage (scratch trial)
===================================================

The same stage run again on run r10's fix database and its own extraction
(scratch folder, by hand; not through the final stage or sign-off):

::

    fix: before, setup -0.098 ns, hold 0.025 ns
    fix: 7 drivers resized, 0 SRAM outputs buffered
    [INFO ANT-0002] Found 40 net violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 379 diodes.
    fix: 4 nets named in the ECO router's violations: _070526_ net28768 net2273 clknet_6_57_0_stk_clk_port_regs
    fix: 386 new, resized or moved cells, 91 nets routed again

Its router took 26 minutes and ended at three violations (2500 272 195
126 119 117 106 93 71 71 71 4 4 4 4 3 5 3 3 3): VPWR with clknet_6_57_0 on
met5 as before, and two new signal shorts (net22869 with net26460, _008059_
with _074683_); net2273 routed clean this time. The flow's antenna check
of its database reads 20 nets. Its timing was not read.
