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
on the ECO's estimate); hold needed nothing. Legalization moved 63 cells,
at most 36.4 um (82.7 um in run r08), and 137 nets were routed again (251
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
