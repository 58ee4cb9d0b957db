.. ============================================================================
.. r03_place.rst   placement after the first timing changes in the RTL
.. ============================================================================

=========================================
Run r03: placement after the RTL changes
=========================================

1. What was run
===============

``make place`` from a clean build folder on the RTL of commit 170e2e2
(ROTATORS = 1), with the same settings as run r02: timing-driven global
placement, scan insertion, repair_design and detailed placement, six threads.
The RTL changes since r02 were made against r02's worst paths:

- the join and cap generator's sequencer no longer drives the front stages'
  load enables and kg_ready, because a hold register sits between them;
- the dash walker takes its input through a hold register (dk_ready from a
  flop) and gives its output from a two-entry buffer, so kg_ready reaches
  three flops instead of 208;
- the direction unit's squares are three 8 x 8 products each, summed in the
  next stage.

2. Results
==========

The figures before and after are listed below (ss_100C_1v60 with derate and
uncertainty, ideal clocks; hold at ff_n40C_1v95).

=============================  ==================  ==================
Figure                         r02                 r03
=============================  ==================  ==================
Synthesized cells              95,024              94,637
Core                           3011.16 x 2007.36   3015.30 x 2010.08
stk_clk setup WNS              -6.992              -4.067
stk_clk setup TNS              -10,648             -1,356
ras_clk setup WNS              +2.615              +2.257
Hold WNS (stk_clk, ras_clk)    +0.725, +0.306      +0.395, +0.324
Utilization after placement    51.0%               50.7%
Global placement, placement    1,983 s, 408 s      1,913 s, 732 s
=============================  ==================  ==================

The worst stk_clk endpoints by unit are given below.

================  ======  ======  ==========  =====================================================
Unit              r02     r03     Violators   Worst path in r03
================  ======  ======  ==========  =====================================================
Join and cap      -6.992  -4.067  538         u_join_cap.seq_place[6] to u_join_cap.seq_re_high[10]
Direction unit    -1.730  -1.456  8           u_direction.rsqrt_c8[5] to u_direction.normal_y_low_c9[23]
Dash walker       -6.091  -0.563  14          u_dash_walker.hold_valid to u_dash_walker.split_position_1[7]
Window writer     -1.306  -0.309  4           u_window_writer.dash_count[1] to u_window_writer.dash_sum[18]
================  ======  ======  ==========  =====================================================

An excerpt of the worst path follows.

::

    Startpoint: u_join_cap.seq_place[6]    (sdfrtp_1, stk_clk)
    Endpoint:   u_join_cap.seq_re_high[10] (sdfxtp_1, stk_clk)
      0.83    0.83 v u_join_cap.seq_place[6]$_DFFE_PN0P_/Q
      ...
      0.00   15.71 v u_join_cap.seq_re_high[10]$_DFFE_PP_/D
             11.64   data required time
            -15.71   data arrival time
             -4.07   slack (VIOLATED)

3. Cause and next fix
=====================

The sequencer of the join and cap generator still decides its next window in
one cycle: it looks up the arc table for the current window, compares the
cosines with the turn, and from that selects the next vertex codes and the
next miter reciprocal operands. The fix is to look up the next window's arc
entry one beat early, so that the cycle holds only the selection. The
direction unit's normal products (17 x 8 after the rsqrt register) need one
more split, and the walker's split-position multiply and the writer's dash sum
need their operands registered first.

4. Not checked
==============

No repair_timing was run, so the slack shows the RTL's own paths. No clock
tree, routing or extraction, and shift mode was not timed in the flow.
