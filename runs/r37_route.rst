.. ============================================================================
.. r37_route.rst   runs r36 and r37: the final RTL laid out again
.. ============================================================================

========================================
Runs r36 and r37
========================================

Run r35's build folder was lost with its machine before its fix stages
ended, so that run has no final database and never will. Run r36 builds
commit 2627d28 (the RTL of commit 856a6d0) again in a clean clone, build
folder /var/cache/stk-build-r36, with ``make shift`` on cores 0 to 7, to
read the paths of that RTL and to give the trunk stage real data. Run r37
builds the RTL of commit 64b1166 from a clean clone with ``make shift``
and then ``make signoff SIGNOFF_FLAGS=--record`` after a fast-forward to
the flow of commit 2d1a6d2 (the stages rerun on a change of their inputs'
content, and that fast-forward changes none of the inputs of the stages
already run), build folder /var/cache/stk-build-r37.

1. Run r36: where the setup of the window writer goes
=====================================================

Slack is the flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           208       121,280 cells, 3,003,162 um2
3_1_global      1,690     timing-driven
3_place         202
4_cts           378       setup -1.49 (TNS -50.79, 20,817 endpoints), hold
                          +0.10; ras_clk setup +2.222
4_shift         69        hold repair for mode shift
==============  ========  ===================================================

The tree stage reads the figures of run r35's tree stage to the last digit,
so the flow repeats on this machine. Its worst path is the one that the
layout of run r35 missed by 1.99 ns at global routing::

    Startpoint: u_window_writer.walk_read[1]$_DFFE_PN0P_
    Endpoint: u_window_writer.in_ready_q$_DFF_PN0_
     16.858   data arrival time
     15.372   data required time
     -1.486   slack (VIOLATED)

The path has 45 cells, 11 of them buffers of the placement's repair (about
3.2 ns between them), and runs from x = 890 to 1,385 um and back to 1,019
um, between y = 261 and 533 um. The window writer's registers stand
between x = 798 and 1,179 um and y = 212 and 715 um (the tenth and
ninetieth percentiles), south of the input port, whose pins lie on the
west edge at y = 1,031 to 1,074 um in the channel between AB1 and AB0. The
in_ready output reads -0.92 ns against its 6.0 ns output delay, because
in_ready_q stands about 1,540 um from its pin. On the synthesized netlist,
which has no wires, the same path has 2.81 ns to spare, so about 4.8 ns go
to placement and wire. No stage of the flow places a unit by its ports.

The trunk stage of run r36 (round 1 only, run for the test of its resumed
sessions in commit 3f4c1e0) read 13, 17, 0, 41, 54, 9, 6, 2 and 6 router
violations in its nine groups and left 37 trunks to draw again, run r35's
figures, and the antenna check after group 9 named run r35's four pins
with the same ratios. Its sessions took 216 to 531 s.

2. Changes for run r37
======================

================================  ===========================================
Change                            Effect
================================  ===========================================
Arc bound (commit 9e9a4be)        thr_c with ROTATORS 1: 206 cycles a pair
                                  against 208 (was 234)
Dash walker output head in flops  out_read and its copies are gone; the
(commit fef1a91)                  generator's stage 1 operands come from
                                  flops
Window writer queue heads in      left out: synthesized area 3,021,977 um2,
flops (commit 723741e)            floorplan 50.1% against 48% plus 2 points
Trunk stage resumed by make       a stopped stage goes on from its state
(commit 3f4c1e0)                  file when its stage hash is unchanged
================================  ===========================================

The synthesized area of the RTL of commit 64b1166 is 3,007,159 um2.

3. Run r37
==========

Slack is the flow's own reading, as in section 1.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           237       122,201 cells, 3,007,159 um2
1_1_floorplan   7         49.8% utilization on the frozen outline
3_1_global      1,851     timing-driven
3_place         184       setup -1.733 (TNS -90.9), hold +0.161
4_cts           407       setup -1.041 (TNS -23.7), hold +0.100; ras_clk
                          setup +0.252
4_shift         79        hold repair for mode shift
5_0_trunks      2,916     601 trunk nets in 7 groups, two rounds, 0 trunks
                          left to the signal router
5_1_repair      373       setup -2.211 (TNS -926.7) before the repair,
                          -2.003 (TNS -489.8) after, at in_ready_q
5_1_grt         96        overflow 0; setup -2.003 (TNS -204.8), hold +0.105;
                          ras_clk setup -0.165 (out_ready to out_data_q);
                          antenna repair 53, 10, 3, 3 violations
5_2_route       2,958     74,739 violations after the first iteration, 0
                          after the last; 4,850,641 um of wire
5_2_antenna     1,028     233 antenna violations found, 17 and 4 in the
                          next rounds, 3 nets after the third
5_3_eco         770       setup -1.344, hold +0.041 on the extraction before
                          the repair; the repair's own reading -1.344
                          before, -1.025 after (57 endpoints); 49 drivers
                          resized for slew, 42 clock leaf buffers, 31 input
                          port buffers; 2,042 nets rerouted
5_4_fix         877       setup -1.033, hold -0.026 on the extraction of
                          the ECO's rerouted database; -0.742 (hold +0.100)
                          after its repair; 1,894 nets routed again
5_5_fix         339       setup -0.795 before, -0.551 after its repair; 955
                          nets routed again
5_6_fix         398       setup -0.770 before, -0.588 after its repair
5_6_shift       47        shift hold +0.073, nothing to repair
5_7_antenna     10        0 antenna violations, no repair round
final           20        setup -1.038 (TNS -17.5), hold +0.100; ras_clk
                          setup +1.111, hold +0.153
==============  ========  ===================================================

Each fix round starts 0.2 to 0.45 ns below the slack that the round before
it ended with, on the extraction of its rerouted nets, and the final
reading is 0.45 ns below the last round's repair. The worst final path
runs from the dash walker's output head (u_dash_walker.out_head[136])
through the generator's operand select and a multiplier to
u_join_cap.s1_xx_low[23] (-1.04 ns).

In run r35 the extraction after the ECO's reroute read 0.95 ns worse than
the ECO's reading before its repair (section 4 of its record). In run r37
the ECO's repair ended at -1.025 ns and the extraction of its rerouted
database reads -1.033 ns at the same endpoint, u_window_writer.in_ready_q,
so the loss did not recur. Its cause in run r35 was not traced, and that
database is lost.

The routing layer check (scripts/check_routing_layers.tcl) on the ECO's
database reads a trunk figure of 99.52%, with 102 shapes off met4 and met5
or under double width::

    trunk nets                                          643
    trunk length on met4/met5 at 2x width, um       91545.9
    trunk length elsewhere, um                        438.2
    FAIL  trunk figure 99.52%, 102 shapes off met4/met5 or under 2x width
          beyond 2.0 um of a pin

The trunk stage drew 601 trunk nets, all on met4 and met5. The other 42
are the outputs of leaf-level clock gates (sdlclkp_4, the strongest
there is) whose register clock pins read 0.231 to 0.407 ns, over the
ECO's 0.23 ns leaf limit, so the ECO put a clock buffer halfway between
each such gate and those pins. The gate's net then drives a buffer level above the flops,
which makes it a trunk, and the ECO routes it with the signals. No mend is
in this flow. Leaf groups small enough for a gate to meet the limit, or a
trunk route for such a net, would keep it.

The tree stage built stk_clk's tree four levels deep under the star (223
regions, 815 leaf buffers, 9 stages) where run r36 built it five deep (615
regions, 827 leaf buffers, 10 stages), so it has 601 trunk nets against
1,617. Each round of the trunk stage drew seven groups, with 0 to 6 router
violations a group, and drew again the trunks left in a violation with
another trunk (5 in round 1, 9 in round 2). Round 1 left four gate pins
within the 30% antenna margin, which round 2 started again with diodes::

    clk_stk_s3_158/A           367.46
    u_ras_clock_mux.u_mux/A0   1366.82
    ras_clk_repeater_2/A       402.31
    u_ob_write_gate.u_icg/CLK  831.09

Round 2 ended with 5 router violations, all against the stage's own
blockages, no antenna net and no trunk left to the signal router.

At the tree stage the worst paths end at u_window_writer.in_ready_q (-1.09
ns in a reading with the flow's constraints and placement parasitics) and
at the generator's stage 1 products (u_join_cap.s1_xy_low[23], -0.84 ns),
and scan_out[6] reads -1.00 ns against its 6.0 ns output delay in mode func.

4. Sign-off r37s
================

Sign-off r37s is ``make signoff SIGNOFF_FLAGS=--record`` in run r37's
clone, after ``make update-views`` copied run r37's views into its views/
(the views are committed with them). The flow of that clone was stopped
once, in stage 6_spef_typ, to run ``make update-views`` first, and the
stage ran again. The run reads::

    SIGNOFF FAIL stk (not signed off): 21 passed; failed: gatesim, equiv,
    rtl, clocks, electrical; open: coverage, mutants, slack, goals

The table below sets its figures beside those of sign-off r32s.

=================================  ==========================  ==========================
Check                              r32s (RTL d0a35ff)          r37s (RTL 64b1166)
=================================  ==========================  ==========================
Setup, func, ss_100C_1v60          -0.002 (1 endpoint)         -1.038 (51 endpoints)
Hold, worst of both modes          -0.018 (shift, ff)          +0.077 (shift, ff)
Data slew over 0.75 ns             none                        19 pins, worst 0.886 ns
Register clock slew, tt, 150 ps    passes                      19 pins, worst 156.3 ps
Equivalence, synthesis to final    passes                      187 ras_clk registers'
                                                               clocks differ
Routing, antenna, DRC deck, LVS    pass                        pass
IR drop                            0.79%                       0.80%
Power, typical                     155.4 mW                    153.8 mW
=================================  ==========================  ==========================

Gate-level simulation passes every run on the synthesized and the final
netlist. It fails only on its two pending rows of sign-off r32s, under
which nothing fails now. The ras_clk registers' clocks differ because the
tree stage's test clock tap joined the multiplexer's input A1 to
clk_u_ob_read_gate_u_icg_driver_net, a net behind the output banks' read
clock gate (its log: ``u_ras_clock_mux.u_mux/A1 moved from
clk_stk_leaf_705_net to clk_u_ob_read_gate_u_icg_driver_net (arrival
2.794 ns)``), where run r36's tap took clk_stk_s2_59_net. The RTL check
also reads 812 registers whose next states differ from the RTL, 811 of
them unmatched, among them u_async_fifo.out_data_q and
g_ob[1].u_ob.p1_rdata, and arc_rest, which synthesis keeps as
u_join_cap.arc_rest_q[0] and four registers of other names.

The own checks beside it read: scan shift through all eight chains and
the four-state reset simulation pass, the clock tree check fails at the
slow corner in both modes (11 clock network pins over 0.35 ns, worst
0.375 ns, at clk_stk_s1_24 to clk_stk_s1_30, at the repeater of the output
banks' read gate and at five trunk antenna diodes of one star net; stk_clk
skew 1.308 ns), the SRAM slew check passes (0.149 ns), the routing layer
check fails on the trunk figure (99.52%, 0 data nets above met4), the
detour check, the floorplan check and the context check pass, and ``make
bench-rotators`` fails thr_a, thr_b, thr_d and thr_e with ROTATORS 2 and
3, and passes thr_c and caps.

``make signoff`` then ran again in a clean clone of commit 52fdc9d, which
commits the views, the pending rows of sign-off r37s and runs/signoff.csv,
with run r37's build folder, in which every stage was up to date. It
reads::

    SIGNOFF OPEN stk (not signed off): 23 passed; open: coverage, mutants,
    equiv, rtl, slack, clocks, electrical, goals

Every failure of sign-off r37s stands on a pending row, gatesim passes
without the stale rows, and the record check finds the 22 figures of
runs/signoff.csv again. Its own checks read as above (status 2).

5. Not checked
==============

Density was not checked by the DRC deck run, and the SRAMs are black boxes
in DRC and LVS. No ECO stage after the last fix stage mends the 19 slew
pins. The cause of the 811 registers that the RTL check leaves unmatched
was not traced past the clock difference. Mutants and coverage were not
drawn or measured on this RTL by signoff, because the extra bench's
throughput runs fail.

