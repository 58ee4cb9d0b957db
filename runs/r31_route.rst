.. ============================================================================
.. r31_route.rst   run r31: area and timing recovery laid out to GDS
.. ============================================================================

========================================
Run r31 and its sign-off r31s
========================================

Run r31 builds the RTL of commit 4e4afe9 with the flow of commit 299cdaf,
from synthesis to GDS and views, with `make all` on cores 0 to 11 in build
folder /var/cache/stk-build-r31. Each flow change below was committed
before the stage that reads it started. Sign-off r31s is `make signoff
SIGNOFF_FLAGS=--record` on its final database in the main checkout, with
its views committed.

1. Changes since run r30
========================

The RTL takes the area back that the miter arithmetic had added (trial
t30, runs/t30_area.rst, commits 32d464a, 2f5fb9a and b58fe0a) and moves
the spread product of the generator's stage 3 into a Booth carry-save tree
resolved in stage 4, with the inner reach's sine registered in stage 2
(commits 763408c and 4e4afe9). The bench figures do not change, and the
floorplan counts 49.6% on the frozen outline against run r30's 50.2%.

The flow changes each answer a miss of sign-off r30s or of the own checks
on run r30.

- A clock gate whose output drives more than two buffers, or one over
  300 um away, gets a clkbuf_16 beside it that takes over its loads
  (flow/cts.tcl). Run r30's two output buffer gates read 0.401 and 0.663 ns
  of slew at ss_100C_1v60 into their root buffers.
- The global-route repair removes no buffers (flow/global_route.tcl). In
  run r30 it took out hold57146, the shift-mode hold cell from
  u_async_fifo.storage[5][42] to out_data_q[42], which read +0.238 ns on
  4_shift's estimate and -0.161 ns in sign-off r30s.
- The setup repair of the ECO and of the fix rounds takes no buffer below
  buf_6 and no delay cell (flow/eco.tcl, flow/fix.tcl). Its new nets have
  no wire in those sessions, and a buf_1 split buffer of run r30's first
  fix round read 3.087 ns of slew once routed, with setup at -3.040 ns
  before the next round.
- A second antenna stage (5_7_antenna) repairs the wires of the last fix
  round, which no stage checked before.

A trial of run r30's third fix round with the buffer rule, on run r30's
own database, ended at -1.142 ns on its extraction against the unchanged
round's -0.792 ns. Its worst path ran through a nor2_1 whose net the round
had rerouted to 0.082 pF (2.35 ns of slew), and no split buffer remained
among its slew misses.

The antenna stage of commit 299cdaf stopped in its first round's
detailed routing on DRT-1231, a pin without an access point
(u_dash_walker.remaining[0]$_DFFE_PN0P_/RESET_B), after 285 diodes had
gone in. Commit 3286eef routes each antenna round in attempt sessions of
flow/eco_route.tcl, as the ECO and the fix rounds are routed, so that an
attempt that stops on DRT-1231 names the pin's net and the next attempt
reroutes it. The stages before the antenna stage were not rerun.

2. Stages
=========

Slack is the flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           282       123,010 cells, 49.6% utilization at floorplan
3_1_global      2,199     timing-driven
3_place         264       setup -1.46 (TNS -17.5), hold +0.168
4_cts           261       setup -0.439 (TNS -1.07), hold +0.100
4_shift         86        201 hold buffers for mode shift
5_0_trunks      2,787     17 router violations, 11 against own blockages
5_1_repair      451       setup -1.525 before repair, -0.974 after
5_1_grt         184       overflow 0, setup -1.15 (TNS -80.8)
5_2_route       2,537     0 violations
5_2_antenna     1,173     125 nets over the ratio, 2 after three rounds
5_3_eco         439       setup -0.727 before, -0.403 after the repair
5_4_fix         684       setup -0.562 before, -0.178 after; 0 violations
5_5_fix         626       setup -0.698 before, -0.211 after; 0 violations
5_6_fix         679       setup -0.474 before, -0.169 after; 0 violations
5_7_antenna     18        0 nets over the ratio
final           27        setup -0.585 (TNS -5.79), hold +0.046
views           532       Liberty, LEF and constraints of both modes
==============  ========  ===================================================

Setup on the extraction before each fix round reads -0.47 to -0.70 ns,
against -2.55 to -3.19 ns in run r30. The weak buffers and delay cells
barred from the setup repair account for it: none of the 34 slew misses
of sign-off r31s is at a buffer that the ECO or a fix round put in.

3. Timing
=========

The final database misses setup by 0.585 ns (TNS -5.79) at the
generator's stage 1 products, the path from u_dash_walker.out_read to
u_join_cap.s1_xx_high[17]. Run r30 missed by 0.792 ns (TNS -38.6) on the
same products. The five worst endpoints of sign-off r31s are all stage 1
product registers (s1_xx_high and s1_yy_low), and 32 of 18,950 endpoints
miss.

At placement the worst path was a new one, from the sequencer's arc index
through record_done to u_window_writer.generator_count[2] (-1.46 ns),
deepened by the hold register's change in commit b58fe0a. The repairs
brought it to -0.403 ns after the ECO and off the worst paths after the
fix rounds. The RTL after commit 4e4afe9 registers the sequencer's status
before the window writer uses it, and this path is gone from it.

4. Trunks and routing
=====================

The trunk stage formed eight groups (246, 179, 138, 58, 13, 3, 2 and 1
nets) and drew five trunks again in its second round. Two groups of those
redraws left trunks in a violation with another trunk::

    [WARNING FLW-0063] Trunks still in a violation with another trunk after
    being drawn again: clk_u_ob_read_gate_u_icg_region_1_net,
    clk_u_ob_read_gate_u_icg_s0_1_net
    [WARNING FLW-0063] Trunks still in a violation with another trunk after
    being drawn again: g_ob\[0\].u_ob.clk1
    Trunk routing, round 2: 17 router violations (11 of them against this
    stage's blockages only), 0 antenna nets, 0 gate pins within 30% of a ratio

Both lie beside the new gate driver of the output buffer's read gate,
which stands next to the write gate. Detailed routing, which keeps the
trunk wires, ended with 0 violations, and every later routing round did
too.

5. Sign-off r31s
================

Sign-off r31s is ``make signoff SIGNOFF_FLAGS=--record`` on run r31's final
database, in a checkout of commit 3286eef with the views of run r31
copied into views/ (make update-views). It reads SIGNOFF FAIL, with 24
checks passed::

    SIGNOFF FAIL stk (not signed off): 24 passed; failed: routing, antenna,
    lvs; open: slack, electrical, goals

The table below sets its figures beside those of sign-off r30s.

=================================  ==============================  ==============================
Figure                             r30s                            r31s
=================================  ==============================  ==============================
Setup, func, ss_100C_1v60          -0.792 (142 endpoints)          -0.585 (32 endpoints, TNS -5.68)
Hold, worst of both modes          -0.161 (shift, ff_n40C_1v95)    +0.037 (func, ff_n40C_1v95)
Antenna nets                       6                               0
Slew pins over 0.75 ns, ss         53 (worst 2.739)                34 (worst 1.025)
Capacitance pins over              2                               0
Routing rules, LVS                 clean                           5 markers, 2 shorts
Kit DRC deck                       clean                           clean
IR drop VPWR, VGND                 0.80%, 0.75%                    0.80%, 0.75%
Power (typical, workload)          161.1 mW                        155.1 mW
=================================  ==============================  ==============================

Slack, slew and the goal of 2.0 cycles per segment over the workload run
stay open under their pending rows. The antenna check fails only because
its pending row, of run r30s, now matches nothing. Routing and LVS fail on
three trunks of the output buffer's gated trees::

    fail rules/Metal_Spacing/met4: clk_u_ob_write_gate_u_icg_driver_net and
      inst:g_ob[2].u_ob.u_macro at 2251.385 953.700 um
    fail rules/Short/met1: 3, VPWR and g_ob[0].u_ob.clk1 at 2243.190 1047.030 um
    fail rules/Short/met4: clk_u_ob_read_gate_u_icg_region_1_net and
      clk_u_ob_read_gate_u_icg_s0_1_net at 2904.900 1042.100 um

The trunk stage's own router reports had shown each of them (groups 5, 6,
10 and 11), and no later stage reroutes a trunk. The gate drivers of
commit b5b148c stand beside the two gates of the output buffer, and these
trees are the ones that the driver changed. Commit 15bc029 gives a trunk
that its last drawing leaves in a real violation to the signal router;
trial t31b runs it on run r31's trees (section 8).

6. Own checks
=============

``make own-checks`` ran beside the sign-off on the same database.

============================  ======  =====================================================
Check                         Result  Figure
============================  ======  =====================================================
Scan shift simulation         PASS    8 chains of 1,161 flops (9,288)
Four-state reset simulation   PASS    48 beats and 69 words, no difference
Clock tree                    PASS    no clock pin over 0.35 ns at either corner or mode;
                                      stk_clk skew 0.717 ns at ss_100C_1v60 (aim 0.5),
                                      ras_clk 0.190 ns
SRAM address and mask slew    PASS    worst 0.136 ns at ss_100C_1v60, 0.061 ns at
                                      ff_n40C_1v95 (g_ob[1] addr0[6]), an estimate
Routing layers                FAIL    trunk figure 99.99%, two stray shapes of 3.22 and
                                      3.45 um; 0 signal nets above met4
Detours                       FAIL    2 nets, net36138 at 524.8 um for a span of 172.2 um
Floorplan and scan            PASS
Context of the views          PASS    models within 20 ps of the flat timing
============================  ======  =====================================================

The clock tree check passes. The
drivers beside the output buffer's gates took their slew from 0.663 and
0.401 ns to under 0.35 ns, and stk_clk skew fell from 1.293 to 0.717 ns.

7. Not checked
==============

The shift-mode clock tap is still taken from a driver within 400 um of the
test clock multiplexer (flow/clock_tree.tcl), which left the ras_clk tree
about 0.7 ns late in mode shift at the fast corner in run r31; the tree
stage's hold repair put in 201 buffers for it. This was not traced
further. The 34 slew pins were not traced to their drivers beyond their
names (placement buffers and their loads). The shift-mode views were not
checked in a parent design.

8. Trial t31b: trunks left in a violation go to the signal router
=================================================================

Trial t31b runs the trunk stage of commit 15bc029 on run r31's tree stage
database, and the stages after it through detailed routing, with
``make route`` on cores 4 to 11 in a scratch checkout (commit 15bc029 with
the RTL of commit 4e4afe9, so that every stage before the trunks is run
r31's). The trunk stage repeats run r31's drawing exactly and then hands
three trunks to the signal router::

    Trunk routing, round 2: 17 router violations (11 of them against this
    stage's blockages only), 0 antenna nets, 0 gate pins within 30% of a ratio
    [WARNING FLW-0066] Trunks in a violation after their last drawing, routed
    with the signals: clk_u_ob_read_gate_u_icg_s0_1_net,
    clk_u_ob_write_gate_u_icg_driver_net, g_ob\[0\].u_ob.clk1

Global routing then reads overflow 0 and setup -0.992 ns (TNS -78.2), and
detailed routing ends with 0 violations after 3,093 s. Sign-off's routing
check, run alone on that database (``signoff run signoff/stk.toml --only
routing`` with 5_2_route.odb copied to final.odb), passes all six items,
where sign-off r31s failed four. The trial stopped there: its antenna
stage, ECO, fix rounds and the rest of sign-off were not run, and the
three nets' clock slew was not read.
