.. ============================================================================
.. r27_rebuild.rst   run r26r (rebuild), run r27 (new RTL), trial t27 (trunks)
.. ============================================================================

=====================================================
Run r26r, run r27 and trial t27
=====================================================

The build folders of earlier runs were not on this machine, so every result
below was built from committed files. Run r26r rebuilds run r26 (the RTL
of commit 787c396 and the flow of commit a5252a3, which differs from run
r26's only in the fix stage's split point) from synthesis, on cores 2 to 7
and later 0 to 7. Run r27 is the first build of the RTL that mends the
output port reset, the miter tip and the join latency (commit e992c78, trunk
stage of commit b4dfed1), on cores 0 to 7. Trial t27 runs the trunk stage of
commit b4dfed1 on run r26r's tree stage database (4_shift.odb), on cores 8
to 12.

1. The rebuild repeats run r26
==============================

Run r26r synthesized 107,008 cells, as run r26 did, and its figures match
run r26's through the trunk stage. Its trunk stage formed the same eight
groups (244, 179, 133, 62, 18, 5, 2 and 1 nets), drew the same seven trunks
again in round 1 and nine in round 2, and left the same three trunks in a
violation (FLW-0063): clk_u_ob_read_gate_u_icg_s0_1_net with its met1 wire
on the VPWR rail at (2,905.06, 1,041.52), and the met4 pair clk_stk_s2_24_net
and jg_cfg_clk. The flow repeats exactly with its pinned thread counts.

==================  ===========  ==========================================
Stage               Time (s)     Figure
==================  ===========  ==========================================
synth               219          107,008 cells
3_1_global          1,761        timing-driven
3_place             226          setup -0.257 (TNS -1.05), hold +0.172
4_cts               286          setup +0.052, hold +0.098
4_shift             94
5_0_trunks          5,102        3 trunks left in a violation
==================  ===========  ==========================================

The leftover short is a trunk of about 5 um: clk_u_ob_read_gate_u_icg_s0_1
drives clk_u_ob_read_gate_u_icg_region_1 two rows below it, with the leaf
buffer of that region between them, all three clkbuf_16. The pin windows of
the two pins overlap, so the trunk is drawn on met1 and met2 alone, and its
met1 run at x = 2,905.13 um crosses the VPWR rail between the rows and the
guards of the leaf buffer's input pin.

2. Run r27: the new RTL does not meet timing at placement
=========================================================

The new miter arithmetic, the output port reset and the held input beats
give 128,387 cells (19,400 more than run r26) and 54.5% utilization after
the clock trees (51.4% in run r26r).

==========================  =====================  =====================
Figure                      Run r26r               Run r27
==========================  =====================  =====================
Synthesized cells           107,008                128,387
3_1_global                  1,761 s                2,908 s
3_place setup, TNS          -0.257, -1.05          -2.377, -356.2
4_cts setup, TNS            +0.052, 0              -1.609, -111.8
4_cts hold                  +0.098                 +0.100
==========================  =====================  =====================

The worst paths at 4_cts are the new logic of the miter tip, a multiplier
behind a subtract in one stage (u_join_cap.s2_wn_y to s3_spread_ba, 12 ns of
logic at ss_100C_1v60):

::

    endpoint group               count  worst slack (ns)
    u_join_cap.s3_spread_ba        22   -1.649
    u_join_cap.s3_spread_ab        18   -0.860
    u_join_cap.s2_cross_ba          6   -0.454
    u_join_cap.s1_yy_high          10   -1.094
    u_join_cap.s1_oy_high           8   -1.016
    u_join_cap.s3_reach            13   -0.840

The s1 groups and s3_reach existed in run r26r and stood near the limit
there. The ECO and the fix rounds recovered about 0.8 ns from global
routing to sign-off in run r26, so this placement would not close. Run r27
was stopped in its trunk stage, and the miter logic is being split so that
no path of it is longer than the generator's paths before the change.
runs/r27_cts.png is its clock tree database.

3. Trunks drawn again one in each session
=========================================

Commit b4dfed1 drew each trunk of a redraw round in a session of its own,
with the met4 of the routed trunks guarded by 0.15 um, to keep two trunks
drawn again from coming back too close (run r26's met4 pair). It did not
help:

=====================================  ==========================  ==========================
Figure                                 Run r27 (its own trees)     Trial t27 (run r26r's trees)
=====================================  ==========================  ==========================
Trunks drawn again, round 1            4, one session each         7, one session each
Left in a violation after round 1      clk_stk_s1_15_net,          clk_u_ob_read_gate_u_icg_s0_1_net
                                       clk_stk_s2_57_net,          (met1 on the VPWR rail, as in
                                       g_ob[0].u_ob.clk0           run r26r)
Pairs too close after round 1          3                           0
=====================================  ==========================  ==========================

On run r27's trees the second of two trunks drawn one after the other came
back within the met5 spacing of the first, which was routed and guarded
already, and two trunks ran within the met4 and met5 spacing of VGND
straps, one of them with a met1 short to VGND. This is the case that the
grouping of commit a4e9bad was written against: trunks drawn together in
one session keep their rule's spacing far more often than a trunk drawn
beside a fixed one. The trunk stage was set back to groups by pin windows
(commit a2be25b) before run r28 reached it. Trial t27 went on to a second
round on run r26r's trees and ended it with two pairs of trunks closer
than their spacing and 35 router violations, 28 of them against the
stage's own blockages, where the grouped redraw of run r26 left one pair.

4. Run r28 and the loss of the build folders
============================================

Run r28 builds the RTL of commit 5433322 (the miter logic split across the
generator's stages) with the grouped trunk redraw of commit a2be25b, on
cores 8 to 14. Its figures up to the trunk stage:

==========================  =====================
Figure                      Run r28
==========================  =====================
Synthesized cells           130,787
3_place setup, TNS          -0.735, -58.2
4_cts setup, TNS            -0.580, -32.0
4_cts hold                  +0.100
==========================  =====================

Splitting the miter logic took 1.6 ns off the worst placed path of run
r27. The machine that held runs r26r, r27, t27 and r28 was replaced while
run r28 was in its trunk stage and run r26r in its antenna stage, and their
build folders were lost with it. Run r26r's routed SPEF, on which the bad
input of the SRAM slew check (tests/cases/bad_sram_slew.py) was to run, was
lost before that test ran. Run r29 rebuilds commit a2be25b from synthesis
(runs/runs.rst).

5. Run r29
==========

Run r29 built commit a2be25b from synthesis in a build folder of its own.
Its machine was replaced in or after its global placement, and no figure
of it was kept. Run r30 builds the same design files from synthesis
(runs/runs.rst).
