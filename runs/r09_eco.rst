.. ============================================================================
.. r09_eco.rst   driver sizing in the ECO, trunk nets routed afresh
.. ============================================================================

=============================================================
Run r09: the ECO sizes drivers and routes the trunk nets anew
=============================================================

1. What was run
===============

``make all`` with the flow of commit 921e520 on run r08's build folder:
every stage up to the routed database (5_2_spef) was up to date, and the
ECO, final, report, GDS and views stages ran again. The ECO mends slew
and capacitance misses by sizing up drivers instead of repair_design, and
its router routes every trunk net afresh (runs/r08_route.rst, sections 8
and 9). Eight threads, twelve for the ECO's router.

2. ECO (5_3_eco)
================

From the same extraction as run r08 (setup -0.370 ns, hold +0.036 ns, 74
slew or capacitance misses at the flow's limits)::

    eco: sizing round 1, 62 drivers over a limit, 60 resized
    eco: sizing round 2, 7 drivers over a limit, 4 resized
    eco: sizing round 3, 3 drivers over a limit, 0 resized

The setup repair resized 3 cells (one endpoint, u_packer.space, +0.131 ns
on the ECO's estimate); hold needed nothing. Legalization placed 63 cells
(the new and resized ones), moving them at most 36.4 um (82.7 um in run
r08), and 137 nets were routed again (251
in run r08). The router's session removed the wires of the 129 trunk nets
before routing.

3. The ECO's router
===================

With the trunk nets routed afresh the router needed 17 iterations in one
session (no DRT-1231 stop) and ended at the same four violations as
detailed routing::

    Short          u_ab1.u_macro and net2273, met4, (567.03, 1007.51) and (566.59, 1007.51)
    Short          VPWR and clknet_6_57_0_stk_clk_port_regs, met5, (2574.86, 1010.24)
    Metal Spacing  VPWR and net2273, met5, (566.38, 1008.90)

The short of VPWR with clknet_6_57_0 moved from 2,638.34 um to 2,574.86
um, beside the net's driver. Its fourth iteration ran 12 minutes on one
thread; the stage took 2,399 s (991 s in run r08).

4. Final timing in the flow
===========================

::

    Found 390 unannotated drivers.
    Found 0 partially unannotated drivers.
    stk_clk    setup wns    0.122  tns      0.000  endpoints  17766  hold wns 0.041  tns 0.000
    ras_clk    setup wns    0.584  tns      0.000  endpoints    657  hold wns 0.17  tns 0.000
    utilization 50.8 % (cells, taps and macros over the core)

No trunk net is partially annotated (six in run r08). A probe of the
final database with its extraction (both corners, the flow's limits)
found one net over 0.75 ns of slew, _097336_/Y to _097337_/B at 0.84 ns,
and SRAM address pins over the 0.15 ns that the flow keeps for them; run
r08 had 31 pins over 0.75 ns in sign-off. The layout picture of the final
database is r09_final.png.

5. Sign-off (run r09s)
======================

``make signoff SIGNOFF_FLAGS=--record`` on run r09's final database and
GDS, every stage up to date (flow of commit 921e520; pending rows written
from the flow's figures before the run, and reworded to sign-off's figures
after it, with the same keys). Sign-off took 44 minutes; the DRC deck ended
last, at 2,643 s.

::

    SIGNOFF OPEN stk (not signed off): 24 passed; open: routing, antenna, drc,
    lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every miss stands under a pending row; nothing failed outside them.

=======================================  ===================  ===================
Figure                                   r08s                 r09s
=======================================  ===================  ===================
Checks passed                            21                   24
Setup slack, worst mode and corner       +0.159 ns            +0.149 ns
Hold and removal slack, worst            +0.005 ns            +0.030 ns
Clock skew, sign-off's figure            0.989 ns             1.010 ns
Clock slew at tt_025C_1v80, worst        137 ps               136 ps
Antenna nets                             121                  121
Kit DRC deck markers                     16                   1 (m5.2)
LVS                                      6 opens, 1 short     1 short
Router violations, sign-off's checker    18                   3
Nets without parasitics                  6 open trunk nets    none
Slew misses, ss_100C_1v60                31 (3.82 ns)         2 (0.841 ns)
Capacitance misses, ss_100C_1v60         6 (208.9 fF)         2 SRAM outputs (29.6 fF)
Power at the typical corner (estimate)   126.2 mW             126.3 mW
Static IR drop (estimate)                0.63%                0.63%
=======================================  ===================  ===================

What is left:

- One short of VPWR with clknet_6_57_0 on met5 at (2,576.46, 1,010.65) um,
  by the top face of g_ob[2] beside the net's driver: the LVS short and
  one of the routing items. The net is one of the nine trunk nets whose
  rule the global router dropped to reduce congestion; no gcell of the
  global router's congestion report lies within 10 um of this short or of
  net2273's.
- net2273 (a buffer at the west edge of the band between u_ab1 and u_ab0
  driving an inverter east of u_ab1) against u_ab1 on met4 at its top face,
  and its met5 spacing to VPWR there (the one DRC marker).
- 121 antenna nets.
- Two slew pins on one net (_097336_, an o21ai_0, to _097337_/B, 0.841 ns),
  which the ECO's sizing did not see, and two SRAM read-data outputs about
  2 fF over their 27.56 fF.

The own checks ran beside it: scan shift, reset and the floorplan check
passed; clock slew at the slow corner failed in both modes (182 pins over
0.35 ns, worst 0.523 ns at the ras_clk multiplexer output; stk_clk
insertion 3.052 to 4.428 ns); the routing-layer check failed (trunk
figure 80.36%, 33 data nets with 132 wires or vias above met4).
