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
