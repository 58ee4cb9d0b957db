.. ============================================================================
.. r30_route.rst   run r30: the mended RTL laid out to GDS
.. ============================================================================

========================================
Run r30 and its sign-off r30s
========================================

Run r30 builds the RTL of commit 5433322 (output port reset, miter tip,
join latency hold) with the flow of commit a2be25b, from synthesis to GDS
and views, with `make all` on cores 0 to 7 in build folder
/var/cache/stk-build-r30. The design files are those of commit a24b7ee.
Sign-off r30s is `make signoff SIGNOFF_FLAGS=--record` on its final
database in the main checkout, with its views committed.

1. Stages
=========

Every figure up to the clock trees repeats run r28 exactly. Slack is the
flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           208       130,787 cells, 813,794 um2 at floorplan (50.2%)
3_1_global      1,918     timing-driven
3_place         246       setup -0.735 (TNS -58.2), hold +0.168
4_cts           394       setup -0.580 (TNS -32.0), hold +0.100
4_shift         80
5_0_trunks      3,061     no trunk left in a violation, 0 pairs too close
5_1_repair      660       setup -2.084 before repair, -1.567 after
5_1_grt         196       overflow 0, setup -1.567 (TNS -188.6)
5_2_route       3,417     0 violations
5_2_antenna     1,193     5 nets left over the ratio
5_3_eco         929       setup -1.066 before, -0.580 after the repair
5_4_fix         1,427     setup -2.547 before, -0.487 after; 0 violations
5_5_fix         725       setup -3.040 before, -0.417 after; 0 violations
5_6_fix         731       setup -3.187 before, -0.405 after
final           32        setup -0.792 (TNS -38.6), hold +0.017
==============  ========  ===================================================

The trunk stage formed seven groups (238, 191, 121, 78, 24, 7 and 3 nets),
drew six trunks again in two groups in each round, and ended with every
router violation against its own blockages and no trunk pair closer than
its layer's spacing::

    Trunk routing, round 2: 7 router violations (7 of them against this
    stage's blockages only), 0 antenna nets, 0 gate pins within 30% of a ratio
    Trunk pairs closer than their layer's spacing after the last group: 0

The same grouped redraw left three trunks in a violation on run r26's
trees (runs/r26_route.rst, section 2), so whether the stage clears them
depends on the trees it is given.

2. Timing does not close
========================

The generator's products set the slack at every stage. At the clock trees
and at global routing the worst endpoint is u_join_cap.s3_spread, the
spread of two 20 x 17 bit products and their difference in one stage,
mapped as about 45 levels of nand2_1 and nand3_1 cells::

    u_join_cap.s2_vb_x[11] -> u_join_cap.s3_spread[36]   slack -1.57 (5_1_grt)

The fix rounds bring the routed slack from -3.19 to about -0.4 ns, but
each reroute of their edits takes part of it back, and the final database
reads -0.792 ns with 19,420 endpoints checked. Its worst path runs from
the dash walker's read handshake into the stage 1 products of the
generator::

    u_dash_walker.out_read -> u_join_cap.s1_yy_low[22]   slack -0.79
    u_dash_walker.out_read -> u_join_cap.s1_xy_high[22]  slack -0.72

The timing repair cannot shorten logic of this depth, so the cure is in
the RTL. A trial on branch spread-timing (commits a702236 and 75a5fe0)
forms the spread as a Booth carry-save tree resolved in stage 4 and the
inner reach's sine in stage 2, with the same bits and no added latency.
It places at -0.550 ns (TNS -8.7) against -0.735 ns (TNS -58.2), with the
spread endpoints at +1.6 ns and the stage 1 products and s2_cross_ba the
worst. It has not been through clock trees or routing.

3. Utilization
==============

The floorplan counts 813,794 um2 of cells and 2,276,308 um2 of macros on
the frozen core of 3039.68 x 2026.40 um, or 50.2%, so the floorplan check
of CI fails against the specification's starting utilization of 48% with
2 points allowed (signoff/pending, floorplan_utilization). A trial on
branch area-recovery (commits dfe86d0, f36cf83 and 2de09b2) shares the
miter tip's products with the idle rotator, builds squares from their
symmetric partial products and holds the sequencer's raw fields, and
reaches 785,956 um2 (49.7%) with the same bench figures. It places at
-0.758 ns and reaches -0.477 ns after the clock trees, and has not been
routed.

4. Sign-off
===========

Sign-off r30s ran `make signoff SIGNOFF_FLAGS=--record` in the main
checkout from 18:59 to 19:41 UTC, with the views of commit d1ee000 and
the pending rows of run r26s. It reads SIGNOFF FAIL::

    SIGNOFF FAIL stk (not signed off): 23 passed; failed: routing, antenna,
    drc, lvs, slack; open: electrical, goals; not applicable: frozen,
    levels, faults, record

Routing, drc and lvs fail only on the pending rows of run r26s, under
which nothing fails on this layout: the routing check, the kit's DRC deck
(density not checked) and LVS are clean. The pending rows were rewritten
from this run afterwards. The other misses:

===========  ================================================================
Check        Figure
===========  ================================================================
slack        setup -0.792 ns (func, ss_100C_1v60), 142 of 19,159 endpoints;
             hold -0.090 ns (shift, tt_025C_1v80) and -0.161 ns (shift,
             ff_n40C_1v95) at u_async_fifo.out_data_q[42]
antenna      6 nets over the ratio of 400, worst 702.00 on met3
electrical   53 pins over 0.75 ns at ss_100C_1v60, worst 2.739 ns at two
             antenna diodes, and 2 pins over their capacitance limit
goals        bench_cycles_per_segment_overall 2.583 against 2.0
===========  ================================================================

IR drop and power pass, with 161.14 mW of power (an estimate, as the
SRAMs have no characterized power). The own checks beside it:

====================  =======================================================
Own check             Result on run r30's final database
====================  =======================================================
check_scan_shift      PASS, eight chains of 1,174 flops (one of 1,173)
check_reset_x         PASS
check_clock_tree      FAIL at ss_100C_1v60 in both modes: 17 pins over
                      0.35 ns, worst 0.664 ns behind u_ob_read_gate; stk_clk
                      skew 1.293 ns
check_sram_slew       PASS at both corners in both modes, worst 0.142 ns
                      (slow) and 0.063 ns (fast) at u_ab1.u_macro/addr0[6]
check_routing_layers  FAIL, trunk figure 99.99% with two stray clock shapes;
                      0 data nets above met4
report_detours        FAIL, 7 nets
check_floorplan       FAIL, utilization 50.2%
check_context         PASS, models within 20 ps of the flat timing
====================  =======================================================

The bad input of the SRAM slew check (tests/cases/bad_sram_slew.py, one
SRAM address net's parasitics scaled by 400 in this run's slow SPEF) makes
the check fail with 1 pin over, worst 7.161 ns at u_vb0.u_macro/addr0[0].
It was run by hand with the command of `make check-own-bad`; the rest of
that target was not run on this layout.

5. Not checked
==============

The two trials above were not merged and have no layout. The causes of
the antenna, electrical, detour, shift-mode hold and clock slew misses
were not traced.

The trunk stage wrote a congestion report of its first group into the
checkout, under a file name of one control character (octal 005), and not
under reports/ as flow/route_trunks.tcl names it. The file was deleted,
and the cause was not traced.
