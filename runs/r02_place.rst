.. ============================================================================
.. r02_place.rst   first placement of the complete RTL
.. ============================================================================

=====================================
Run r02: first placement, ROTATORS 1
=====================================

1. What was run
===============

``make place`` with the r01 netlist (ROTATORS = 1, 95,024 cells) in its own
build folder, six threads: floorplan from the measured cell area at 48%
utilization and 3:2, the eight SRAMs placed by script, pins, taps, power grid,
timing-driven global placement, scan replacement and stitching (eight chains),
repair_design and detailed placement. Timing is read at ss_100C_1v60 with the
derate script, 3% setup uncertainty and ideal clocks; hold at ff_n40C_1v95.
No repair_timing was run, so the slack shows the RTL's paths.

2. Results
==========

The outline and the placed figures are listed below.

=============================  ==================================
Figure                         Value
=============================  ==================================
Die                            3071.88 x 2072.64 um
Core                           3011.16 x 2007.36 um (6.044 mm2)
Utilization after placement    51.0% (cells, taps and macros)
Instances                      160,889
stk_clk setup WNS / TNS        -6.992 ns / -10,648 ns (16,668 endpoints)
ras_clk setup WNS              +2.615 ns
Hold WNS (fast corner)         +0.725 ns (stk_clk), +0.306 ns (ras_clk)
Global placement time          1,983 s (timing driven)
=============================  ==================================

The worst stk_clk endpoints grouped by unit are given below.

================  ========  =========  ==============================================================
Unit              Worst     Violators  Worst path
================  ========  =========  ==============================================================
Join and cap      -6.992    1,940      u_join_cap.seq_place[1] to u_join_cap.s4_dots[8]
Dash walker       -6.091    245        u_join_cap.seq_place[1] to u_dash_walker.skid_data[77]
Direction unit    -1.730    287        u_direction.dy_c2[10] to u_direction.square_y_high_c3[24]
Window writer     -1.306    222        in_data[29] to u_window_writer.out_x1[2]
================  ========  =========  ==============================================================

3. Cause and fix
================

The two worst groups share one cause. The generator's sequencer state decides
whether the front pipeline and the input may move, and that decision fans out
combinationally to every load enable of the front stages and, through
kg_ready, to the dash walker's skid register. The path runs through about 20
levels of logic before it reaches some 2,000 enables. The fix registers the
ready signals at the unit boundaries and takes the stall decision from flops.

The direction unit's squares do not fit one stage as 17 x 9 partial products,
and the window writer computes from in_data before any register. The fixes
split the squares further and register the beat at the pins first, as the
plan's stage chart intends (cycle 0 is the input register).

An earlier placement of an older netlist (ROTATORS = 2, 108,670 cells) read
-11.66 ns, with its worst path in a sequencer step register of the generator
that the RTL has since removed.

4. Not checked
==============

No clock tree, routing or extraction. Shift mode was not timed in the flow.
