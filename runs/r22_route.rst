.. ============================================================================
.. r22_route.rst   runs r21 and r22: gates on trunks, trunk pairs redrawn
.. ============================================================================

=======================================================================
Runs r21 and r22: grouped trunks with gate nets, trunk pairs redrawn
=======================================================================

Runs r21 and r22 take the grouped trunk stage through to a final database
on the trees of one tree stage (4_cts of run r21, branch
grouped-trunks-2), in which a net that reaches a clock gate carries the
trunk rule (642 trunk nets, against run r20's 637). Run r21 runs branch
grouped-trunks-2 in its own build folder, from the tree stage on. Run r22
copies run r21's databases up to 4_shift into a build folder of its own
and runs branch grouped-trunks-3 from the trunk stage on, where both trunks
of a pair closer than their layer's spacing are drawn again in one session
(commit f8f287c). Both have the flow of main up to commit f898dae, whose
repair puts repeaters on wires over 1,500 um only. Each ran on its own
cores (taskset, 8 and 7 cores), with route_thread_count 12 and thread_count
8 as the settings give. Slack is the flow's reading at ss_100C_1v60 with
the derates (setup) and ff_n40C_1v95 (hold).

1. Trunk stage
==============

Both trunk stages ran two rounds of seven groups (249, 176, 127, 62, 19, 7
and 2 nets). In run r21 a trunk that came too close to an earlier group's
trunk was drawn again alone, beside the other one held fixed, and came
back 1.4 um from it on met5 (FLW-0063). Run r22 draws both trunks of such a
pair again, together:

.. code-block:: text

   Trunks in a violation with another trunk, drawn again after the last group: clk_u_ab_gate_u_icg_s0_0_net, u_vb0.clk0
   Trunks drawn again, round 2: 4 nets, 13 windows, 0 router violations (0 of them against this stage's blockages only)
   Trunk pairs closer than their layer's spacing after the last group: 0
   Trunk routing, round 2: 6 router violations (5 of them against this stage's blockages only), 0 antenna nets, 0 gate pins within 30% of a ratio

The table below compares the two trunk stages.

==================================  ==================  ==================
Figure                              r21                 r22
==================================  ==================  ==================
Run time                            2,277 s             2,938 s
Trunk pairs too close, at the end   1 (met5)            0
Router violations (own blockages)   6 (5)               6 (5)
Antenna nets                        0                   0
==================================  ==================  ==================

2. Repair, global and detailed routing
======================================

The repair session of run r22 (442 s) buffered 298 of the 460 SRAM inputs
beside their pins and found 51 long wires (180 buffers), against run r20's
484 with repeaters from 500 um. Global routing ended with no overflow on
any layer, setup -0.77 ns (TNS -40.90 ns) and hold +0.11 ns, as in run
r21. Detailed routing ran its 20 iterations in 3,412 s and left 30
violations; run r21's left 7 in 4,424 s. The antenna stage brought both to
0 antenna nets (run r22: 1,755 s, 18 router violations; run r21: 948 s,
12).

3. Trunk beside an SRAM pin
===========================

After the ECO both runs keep the same six markers, at the bottom face of
the output-buffer macro g_ob[2]:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:sram_input_buffer_95_net37186 net:clk_stk_s1_11_net
   	bbox = (2470.3300, 589.7500) - (2470.4600, 590.4900) on Layer met4
   violation type: Metal Spacing
   	srcs: inst:g_ob\[2\].u_ob.u_macro net:sram_input_buffer_89_net37180
   	bbox = (2435.7800, 591.4200) - (2436.0800, 591.4800) on Layer met3

The SRAM data inputs are met4 pins 0.38 by 1.06 um on the macro's bottom
edge (din0[18] at x = 2470.42 um), and the trunk clk_stk_s1_11_net runs
on met4 just below that edge. The trunk stage guards other nets' pins on
met1 and met2 inside its windows only, so nothing kept the trunk from the
SRAM pins, and every later router holds the trunk fixed. From commit
bcdf6a0 (branch trunk-sram-guard, not yet in a layout) the trunk stage
guards the met4 pins of the macros on met4 by 2.0 um.

4. ECO and fix rounds
=====================

The ECO found no clock leaf net over 0.30 ns, since the nets to the clock
gates are trunks now, and left three gate clock pins on one trunk alone:

.. code-block:: text

   eco: clock pin u_ab_gate.u_icg/CLK at 0.361 ns is on trunk clk_stk_s1_4_net, left
   eco: clock pin u_vb_gate.u_icg/CLK at 0.361 ns is on trunk clk_stk_s1_4_net, left
   eco: clock pin u_ww_cfg_gate.u_icg/CLK at 0.361 ns is on trunk clk_stk_s1_4_net, left

That trunk runs from a clkbuf_16 at (1,248, 1,295) to four hub buffers
about 380 um away and to the three gates, 600 um away at (725 to 957,
993 to 1,044). The gates join the tree there in the tree stage, so the
fix is the tree builder's, not the ECO's.

Run r21's second fix round stopped in the incremental global router
(an assertion in grt::GlobalRouter::removeWireUsage) after sizing the
ras_clk multiplexer from mux2_4 to mux2_8 for its select pin's antenna
ratio. The multiplexer has two trunk pins, whose wires the incremental
router does not know. From commit eeb0ca5 a cell with a pin on a trunk is
not sized for an antenna pin; the first attempt (commit 572aa85) looked for
a locked cell, but the multiplexer is placed, not locked, and the round
stopped again. Both runs took the fix rounds again from the first with the
changed stage.

5. Fix rounds and the final database
====================================

Each fix round reads the previous round's extraction (its "before"), repairs
on estimated parasitics of the changed nets, and routes those nets again.
The table below gives run r22's setup slack in each round; the next round's
"before" is the extraction after the reroute.

==========  ==========  ============  ===============  =====================
Round       Before      After repair  Cells changed    Router, last round
==========  ==========  ============  ===============  =====================
ECO         -0.223      -0.022        152 nets         6 (the SRAM face)
5_4_fix     -0.028      -0.002        76, 201 nets     6
5_5_fix     -0.683      +0.013        58, 71 nets      6
5_6_fix     -0.003      +0.034        26, 30 nets      6
final       -0.065      n/a           n/a              n/a
==========  ==========  ============  ===============  =====================

The first round split seven long nets whose drivers were already buf_16
(commit f898dae), the ras_clk multiplexer's select net (net36435) among
them. Run r22's final database reads setup -0.065 ns (one endpoint, TNS
-0.065 ns) and hold +0.001 ns in the flow's report, on a path from
u_dash_walker.out_read to u_join_cap.s1_xy_low[24] that launches 0.53 ns
later than it captures (clock arrival 3.40 against 2.87 ns), which is the
tree imbalance of datasheet section 7.1. Run r21's final database reads
-0.234 ns (TNS -0.930 ns) on the same path.

A fourth round was tried on run r22 (a 5_7_fix stage in the Makefile, not
committed). It read -0.065 ns before and +0.060 ns after its repair, but
-0.753 ns (TNS -7.878 ns) on the final extraction. The repair had split
the loads of a net behind a clkbuf_2 (split37701), which read 1.03 ns once
routed:

.. code-block:: text

   [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
      1.03    8.48 ^ split37701/X (sky130_fd_sc_hd__clkbuf_2)
          -0.75   slack (VIOLATED)

The Makefile went back to three rounds and the final database of the third
was written again (setup -0.065 ns), so the views and the sign-off below
rest on it. The fix rounds' repair on estimated parasitics is therefore
the limit of the ECO: a round can lose more on the reroute than it gains.

6. Sign-off (run r22s)
======================

Run r22s is make signoff with SIGNOFF_FLAGS=--record on run r22's final
database, after make update-views and the views' commit (bf92c38), in the
worktree of branch grouped-trunks-3. That worktree has no lock folder
beside it, so the lock check had nothing to compare there (N/A); it passes
in the checkout and in CI. The run took about 33 minutes (the kit's DRC deck ended last, at
1,811 s, and LVS at 974 s) and ended:

.. code-block:: text

   SIGNOFF FAIL stk (not signed off): 22 passed; failed: antenna, lvs, record; open: routing, drc, slack, clocks, electrical; not applicable: lock, frozen, levels, faults

The antenna and record checks failed only on their pending rows, which had
nothing left under them (0 antenna nets; the record was written by this
run). The misses against run r20s are listed below.

=====================  ==========================  ==========================
Check                  r20s                        r22s
=====================  ==========================  ==========================
routing                2 met5 trunk pair markers   7 (below)
drc                    2 m5.2                      1 m4.2, 3 m5.2
lvs                    clean                       1 short, VPWR to a trunk
slack, setup           shift -0.232 ns             functional -0.065 ns,
                                                   shift +1.258 ns
slack, hold            +0.054 ns                   +0.001 ns
clocks                 port skew 0.646 ns; tt      tt slew 150.68 ps at 19
                       slew 153.5 ps at 38 pins    pins; port skew passes
electrical             1 pin (mux select)          3 pins (below)
antenna                1 net                       0
power, IR drop         138.25 mW, 0.67%            137.65 mW, 0.67%
=====================  ==========================  ==========================

The seven routing markers are the trunk-to-SRAM-pin markers of section 3
(met4 twice, met3 once), a met4 short between VPWR and
clk_u_ob_read_gate_u_icg_s0_0_net 7 um above g_ob[2]'s top face, which the
trunk stage's router reported in its third group and left, and three met5
spacing markers that no router reported: two between trunks and supply
straps and one within clk_stk_s2_43_net. From commit 1fb816b a trunk left
in a violation with a supply strap is drawn again after the last group.
The notch is a met5 jog whose two runs, 3.2 um wide, stand 1.3 um apart
over 4.6 um that the net's vertical run does not fill:

.. code-block:: text

   NEW met5 ( 2960100 510600 1600 ) ( 2965620 510600 1600 )
   NEW met5 ( 2961020 511700 1600 ) ( 2961020 515100 1600 )
   NEW met5 ( 2961020 515100 1600 ) ( 2971140 515100 1600 )

From commit a34a24f the trunk stage also searches the drawn shapes for a
trunk too close to a supply strap and for such notches, and draws those
trunks again. On run r22's final database the search finds the three met5
markers and the VPWR short, and three more notches of 0.2 um by 1.4 um
that sign-off did not mark; why the router reported none of them is not
known.

The electrical misses are new. _172808_/A2 (1.303 ns) is the only load of
fix3_split_buffer_0, a buf_8 that the third fix round put halfway on a long
net; the extraction gives its route 0.346 pF and 3.4 kOhm over a 370 um
span. The route (from the routing check's DEF) leaves the buffer at
(740, 1,247) north to y = 1,541 um, runs west on met1 to x = 47 um at the
block's west edge, south on met2 to y = 1,045 um and east again to the load
at (592, 1,022), about 2.1 mm in all. Why the fix round's reroute took that
path (its global route or the detailed router's) was not traced; no stage
compares a rerouted net's length with its span. The diode of
the ras_clk multiplexer's select (ANTENNA_2588, 0.977 ns) stayed on the
buf_16's net, 500 um from the multiplexer, when the first round moved the
select to a split buffer; from commit f112d3a a diode within 20 um of a
moved load moves with it.

The own checks of the run read: scan shift, reset X, floorplan and the
clock tree pass (every clock network pin at most 0.35 ns at both corners
in both modes; stk_clk 3.028 to 3.716 ns, skew 0.688 ns at ss_100C_1v60).
The routing layer check fails on the trunk figure, 99.97% (9 shapes on
three redrawn or shorted trunks, 26.4 um), with 0 data nets above met4.
The context check fails on in_data[17] at ss_100C_1v60 (22 ps in setup,
21 ps in hold against 20 ps), with the reset pins at 0 ps.

7. Trial t22: clock trees balanced by arrival
=============================================

Trial t22 ran the tree stage alone on run r22's placement (branch
clock-balance, commit 6c5039d, in a scratch checkout), with the figures of
the stage's placement estimate at ss_100C_1v60. Every register passes nine
stages below the port, but the stage delays differ with their loads. The
region and leaf buffers with one to three loads are early, the heavy s1,
s2 and region nets late, and a gate that joins the tree by stage count in
place of a star buffer takes 0.45 to 0.56 ns where the buffer takes 0.27 to
0.40 ns. The spread over the 8,222 ungated registers lies mostly in s1
(0.355 to 0.494 ns), the region (0.212 to 0.351 ns) and the leaf (0.201 to
0.406 ns). Sizing a buffer down did not add delay (a clkbuf_2 on a region
with one leaf read 0.03 ns faster than the clkbuf_16, since it loads the
star net less), so delay is added by clkbuf_2 stages in series.

The trial joins each gate at the trunk net whose arrival, plus the gate and
its tree, ends just under the latest ungated register, sizes late leaf
buffers up, and puts up to three clkbuf_2 in front of the highest node
whose registers are early, in three rounds that each use the last round's
measured pad delay. The table below compares the stage's own figures.

=====================================  =================  =================
Figure (4_cts, placement estimate)     r22's tree stage   Trial t22
=====================================  =================  =================
stk_clk insertion                      3.030 to 3.716     3.394 to 3.678
stk_clk skew                           0.686              0.284
ras_clk insertion, skew                3.187 to 3.462,    3.300 to 3.514,
                                       0.276              0.214
Clock pins over 0.35 ns                0                  0
Setup, stk_clk                         +0.02              -0.54 (TNS -1.16)
Hold, stk_clk                          +0.10              +0.10
=====================================  =================  =================

The skew halves, but insertion does not come down, since the early
branches are slowed to meet the latest ones. The setup miss is at the
SRAM gates' enables (u_ab_gate -0.54 ns, u_vb_gate -0.30 ns): their
launching registers now fire later, while the gates' clock pins stay near
2.3 ns. Keeping pads off the registers that drive gate enables, or a
shallower tree below the SRAM gates, would answer it; neither was tried.
The trial did not reach routing, the fast corner or shift mode.

8. Context check of the views
=============================

The context check's reset group compared a flat path to the test-mode
multiplexer input (which case analysis blocks, and which no clock captures)
with the block model's recovery arc. From commit d314afa both sides count
only clocked path ends, and the views take a reset pin's recovery margin
from the flat path itself, not from the model's figure less the worst
register's latency (which had read ras_rst_n 0.185 ns late). On run r20's
views the reset group then agreed to 0 ps at the three corners, and one
figure stayed out: in_data[1] at ss_100C_1v60, 19 ps in setup and 21 ps in
hold against 20 ps allowed. That input's pin net runs 274 um to its first
buffer (0.057 pF of wire), and the model holds the net as a lumped pin
capacitance where the flat timing drives it as a distributed load.

On run r22's views (the context check of run r22s) the reset group agrees
to 0 ps at every corner again, and in_data[17] at ss_100C_1v60 reads 22 ps
in setup and 21 ps in hold against 20 ps; its pin net runs 283 um to its
first buffer (a clkbuf_8). Every other port group agrees within 20 ps at
every corner.

9. Run r23: the trunk stage with the strap and notch search
===========================================================

Run r23 takes run r22's tree stage database (copied into the checkout's
own build folder) through the trunk stage of commit a34a24f, with the SRAM
pins guarded on met4. In its first round the search named, group by group,
the trunks that run r22s marked (clk_stk_s2_52_net beside VGND after the
first group; clk_stk_s2_43_net's notch after the second;
clk_u_ob_read_gate_u_icg_s0_0_net's short to VPWR after the third;
clk_stk_s3_40_net beside VPWR after the fourth) and a few more, 14 trunks
in all. Drawn again together after the last group, 11 came clear and 3
did not:

.. code-block:: text

   Trunks drawn again, round 1: 14 nets, 62 windows, 1 router violations (0 of them against this stage's blockages only)
   [WARNING FLW-0063] Trunks still in a violation with another trunk after being drawn again: clk_stk_s2_43_net, clk_stk_s3_40_net, clk_u_ob_read_gate_u_icg_s0_0_net

The three come back in the same shape, since nothing round them changes.
Both met5 cases are short jogs of a 3.2 um wide wire: clk_stk_s3_40_net
ends in a 0.68 um met5 stub whose end, extended by half the width (1.6 um),
stands 1.56 um from a VPWR strap. The router's own check would pass that
stub with the default width's extension (0.8 um), which would explain why
it reported nothing; that is likely but not verified. Keeping double-width
met5 free of short jogs, or guarding the straps by the extra 0.8 um while
trunks route, are the next steps.

The second round (with diodes at the pins of the first round's antenna
check) ended the same way, in 1,507 s for the whole stage on otherwise
idle cores (run r22: 2,938 s beside another run). Its spacing report
keeps three entries: clk_stk_s2_43_net's notch, clk_stk_s3_40_net beside
VPWR, and clk_u_ob_read_gate_u_icg_s0_0_net now 1.56 um from a VGND strap
on met5 instead of shorted to VPWR on met4. Run r23 went on through the
repair (52 long wires, 298 SRAM inputs buffered) and global routing, which
ended with no overflow, setup -0.63 ns (TNS -39.55 ns) and hold +0.11 ns
(run r22: -0.77 ns, TNS -40.90 ns). Its detailed routing was stopped at the
landing.

10. Not checked
===============

The trunk stage's SRAM pin guard (commit bcdf6a0) ran through two groups
of a trunk stage in a scratch build folder, which was then stopped; the
supply-strap redraw (commit 1fb816b), the strap and notch search (commit
a34a24f) and the fix stage's diode move (commit f112d3a) have not run
through a layout. Run r23 takes run r22's trees through the trunk stage
of commit a34a24f in the checkout's own build folder. The three met5
markers that no router reported were not traced to their session. Run
r21 had no sign-off of its own.
