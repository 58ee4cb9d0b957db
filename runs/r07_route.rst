.. ============================================================================
.. r07_route.rst   antenna repair before detailed routing, and the ECO
.. ============================================================================

=========================================================
Run r07: antenna repair after global routing, ECO routed
=========================================================

1. What was run
===============

``make gds report`` from run r06's clock-tree database (4_cts, kept), with
the flow of this record's commit: antenna repair after global routing with
``-allow_congestion`` (three rounds), the antenna stage after detailed
routing checking only, port buffers renamed before extraction, and the ECO
with its router in sessions of its own. Eight threads, twelve for detailed
routing; the machine ran run r06's sign-off and the CI beside it for much
of the time.

2. Global routing and antenna repair
====================================

A trial on run r06's clock-tree database (four threads, ten minutes) showed
that the incremental reroute after the diodes ends once it may leave
overflow; without ``-allow_congestion`` it had not ended within half an hour
in runs r05 and r06. The stage then did the same:

::

    [INFO GRT-0006] Repairing antennas, iteration 1.
    [INFO GRT-0012] Found 464 antenna violations.
    [INFO GRT-0015] Inserted 1641 diodes.
    [INFO GRT-0006] Repairing antennas, iteration 2.
    [INFO GRT-0012] Found 84 antenna violations.
    [INFO GRT-0015] Inserted 401 diodes.
    [INFO GRT-0006] Repairing antennas, iteration 3.
    [INFO GRT-0012] Found 18 antenna violations.
    [INFO GRT-0015] Inserted 115 diodes.

2,157 diodes in all. Overflow before the repair was 829, as in run r06; the
incremental reroutes print no total, so the overflow after them was not
measured. Setup at global-route parasitics was -1.27 ns, as in run r06.

3. Detailed routing
===================

=================================  ==============  ==============
Figure                             r06             r07
=================================  ==============  ==============
Violations after iteration 3       3,713           4,283
Violations at the end              24 (iter. 20)   46 (iter. 17)
Run time                           5,369 s (14     7,607 s (12
                                   threads)        threads, shared)
Antenna nets after routing         429             117
=================================  ==============  ==============

The 46 violations (32 shorts, 14 spacing) sit where run r06's did: at the
north-east corner of u_ab1 (730 to 741 um, 1,006 to 1,080 um, met1 to met3),
on met4 and met5 at u_ab1's top face (510 and 610 um, 1,000 to 1,007 um),
and at met4 and met5 stubs by g_ob[2] and g_ob[3].

4. ECO
======

The antenna stage renamed the 16 bracketed port buffers and their 16 nets.
The extraction of the routed database gave setup -1.208 ns and hold
-0.074 ns, with 282 slew or capacitance misses. The repair resized 118 cells
and added 73 buffers (slew and capacitance), 70 hold buffers (hold +0.100 ns)
and resized 62 more cells and added 2 buffers for setup (+0.051 ns at the
ECO's estimate), leaving 783 nets to reroute.

The first try of the stage stopped in the incremental global reroute::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

on the overflow left at the SRAM faces; the ECO's incremental reroute now
also takes ``-allow_congestion``. The second try routed in a session of its
own without a DRT-1231 stop, in 17 iterations, and ended at 14 router
violations (11 shorts, 3 spacing), down from detailed routing's 46: the
cluster at the north-east corner of u_ab1 is gone, and what remains sits on
met4 and met5 at u_ab1's top face (420 and 610 um, 1,000 to 1,007 um), at
g_ob[2] (2,670 um, 1,490 um) and at g_ob[3] (2,770 um, 1,010 um). The stage
took 2,268 s.

5. Final timing in the flow
===========================

The final database, extracted at each corner in sessions of their own
(6_spef, 6_report, flow constraints with scan_en free):

::

    stk_clk    setup wns   -3.212  tns    -60.781  endpoints  17766  hold wns 0.056  tns 0.000
    ras_clk    setup wns    1.834  tns      0.000  endpoints    657  hold wns 0.141  tns 0.000
    utilization 51.0 % (cells, taps and macros over the core)

The ECO's own estimate after its repair was +0.051 ns, but it timed the
nets that it was about to reroute without parasitics. The worst path
(in_valid to u_window_writer.first_x[10]) now crosses two nets at the
north-east corner of u_ab1: place24534 (buf_2, pins within 727 to 800 um
and 966 to 1,034 um) takes 2.62 ns and place24533 (buf_6, 27 loads from
944 to 1,140 um) 2.00 ns; place24534 is the same buf_2 at the same place
as in run r06. Both nets
lie in the congested corner that the ECO's router cleared of shorts; the
rerouted wires were not measured. A second ECO round, timed with the final
extraction, is the next step.

The renaming left 6 drivers partly without parasitics in the flow's
reading, against 24 in run r06 (the other 1,132 unannotated drivers are
outputs without a net, as in run r06).

6. Sign-off (run r07s)
======================

``make signoff SIGNOFF_FLAGS=--record`` on run r07's final database and GDS
(flow of commit 51affbf; the stages were built in a scratch checkout of the
same files and their results moved into build/, where every stage was up to
date before the sign-off began). Sign-off took 73 minutes; the DRC deck ended last, at 4,383 s.

::

    SIGNOFF FAIL stk (not signed off): 19 passed; failed: power, ir; open:
    routing, antenna, drc, lvs, parasitics, slack, clocks, electrical; not
    applicable: frozen, rebuilt, levels, faults, record

Against run r06s (runs/r06_signoff.rst):

=======================================  ===================  ===================
Figure                                   r06s (ECO off)       r07s
=======================================  ===================  ===================
Setup slack, func, ss_100C_1v60          -0.831 ns            -3.244 ns (39 endpoints)
Hold slack, func (worst corner)          -0.376 ns            met
Removal slack, shift (worst)             -2.166 ns            -2.204 ns (ras_rst_n)
Antenna nets                             429                  137
Kit DRC deck markers                     8                    22
LVS                                      2 shorts             6 opens, 2 shorts
Slew misses, ss_100C_1v60                160 (1.618 ns)       165 (8.789 ns)
Capacitance misses, ss_100C_1v60         10                   18 (497.7 fF)
Nets without parasitics                  24 port nets         6 open trunk nets
power, ir                                stopped on names     pass (see below)
=======================================  ===================  ===================

power and ir failed only on their pending rows, written for run r06s
(nothing failed under them); their own items passed: 137.6 mW at the
typical corner and a static drop of 0.71% (VPWR) and 0.68% (VGND), both
estimates since the SRAM power is Liberty's only. The deck's 22 markers:
m4.4a 4 and m5.1 6 and m5.4 6 on the open trunk nets' met4 and met5
pieces, m5.2 5 at the met5 shorts and spacing markers by u_ab1 and
g_ob[1], and npc.2 1 at (1904.94, 422.80), as in run r06s. The own checks
ran beside it: scan shift and reset passed, the floorplan check passed,
clock slew at the slow corner failed (362 pins over 0.35 ns, worst
0.484 ns) and the routing-layer check failed (trunk 47.43%, 30 data nets
above met4; utilization 51.02% with taps, now without the decaps).

What the run shows:

- The renamed port buffers cleared the power and ir checks and the 24
  port nets' parasitics.
- Six clock nets that carry the trunk rule are open (net30079, net30071,
  net30056, net30069, ab_clk, clknet_6_1__leaf_stk_clk_port_regs), with
  min-area and min-width markers on their met4 and met5 pieces. The same
  nets were whole in run r06, whose global routing rerouted nothing after
  the trunk rule was taken off. In run r07 the antenna repair reroutes
  nets with the rule off and puts it back afterwards, so the detailed
  router may get guides sized for a single-width wire; this is the likely
  cause, not yet shown. With -allow_congestion the reroute no longer
  loops, so the next run keeps the rule on during the repair.
- The ECO's incremental reroute, allowed to leave overflow, sent some of
  the nets that it rerouted round the congested north-east corner of
  u_ab1: _101175_ and _152010_ carry about 500 fF, and setup fell from the
  ECO's estimate of +0.051 ns to -3.244 ns. The ECO timed those nets with
  no parasitics.
- Shift-mode removal and hold from ras_rst_n are unchanged: the ECO times
  the flow's constraints, which leave shift mode out.

7. A second ECO round (trial)
=============================

A trial ran the ECO stage's scripts again on run r07's ECO database, timed
with the final extraction (setup -3.212 ns, 232 slew or capacitance
misses; 247 nets to reroute). Its router stopped after three iterations::

    [ERROR DRT-0206] checkConnectivity error.

listing pins of ab_clk, clknet_6_1__leaf_stk_clk_port_regs, net30069 and
net30079, the open trunk nets that sign-off found.
