.. ============================================================================
.. r26_route.rst   runs r25 and r26: trunks drawn again in groups, leaf and
..                 gate clock fixes, input pin buffers; sign-offs r25s, r26s
.. ============================================================================

===================================================
Runs r25 and r26, and their sign-offs r25s and r26s
===================================================

Run r25 takes run r22's tree stage database (4_shift.odb) through the flow
of branch trunk-redraw-groups (trunk stage of commits 2b4bd38 and a4e9bad,
ECO of commit e24059e) to views, in build folder /var/cache/stk-build-r25,
on cores 8 to 14. Run r26 builds the trees again from run r22's placement
(3_place.odb) with the flow of branch tree-slew (the same, and commit
989bc5a), in /var/cache/stk-build-r26 on cores 0 to 7; that branch is
merged into main at 9a451a4, and views/ holds run r26's views (commit
09e03d6). Run r24 (trunk stage of commit 2b4bd38 alone) was stopped
in its first trunk group when commit a4e9bad was ready. Sign-off r26s is
`make signoff SIGNOFF_FLAGS=--record` in the main checkout; sign-off r25s
is `make signoff` in the branch's own checkout, where the lock check has
nothing to compare (N/A) and the own checks are the branch's.

1. What the runs change
=======================

- Trunk stage (2b4bd38): the met5 supply straps are guarded by 0.8 um
  while trunks route, and a notch of one trunk is filled by a patch
  (runs/r23_trunks.rst, section 1).
- Trunk stage (a4e9bad): the trunks drawn again are drawn in groups by
  their pin windows, a session each, and the met5 shapes of trunks routed
  already are guarded by 0.8 um (runs/r23_trunks.rst, section 2).
- ECO (e24059e): an input port whose net runs more than 50 um from its pin
  to a load gets a buf_4 beside the pin. In both runs the 33 in_data ports
  whose pins face the channel between u_ab1 and u_ab0 qualified.
- Trees (989bc5a, run r26 only): leaf buffers clkbuf_16 in place of
  clkbuf_8; a clock gate beyond reach of every net of its height gets a
  repeater half way (u_ab_gate and u_vb_gate, 394 and 390 um from
  clk_stk_s1_4_net); the ECO buffers clock leaf pins over 0.23 ns at
  ss_100C_1v60 (was 0.30 ns). Run r26 has 644 trunk nets (run r22: 642).

2. Trunk stages
===============

=====================================  =========================  ==================================
Figure                                 Run r25                    Run r26
=====================================  =========================  ==================================
Trunks drawn again, round 1            4, in 2 groups             7, in 2 groups
Left in a violation after that         none                       clk_u_ob_read_gate_u_icg_s0_1_net
Round 2 (diodes of round 1's check)    4, in 2 groups; none left  9, in 2 groups;
                                                                  clk_u_ob_read_gate_u_icg_s0_1_net,
                                                                  clk_stk_s2_24_net and jg_cfg_clk
                                                                  left (FLW-0063)
Pairs too close after the last group   0                          1 (clk_stk_s2_24_net and
                                                                  jg_cfg_clk, met4, 0.03 um apart)
Router violations kept, of them        5, all 5                   12, 10
against the stage's own blockages
Antenna nets at the end                0                          0
Stage time                             2,822 s                    2,808 s
=====================================  =========================  ==================================

Run r25's trunk stage is the first to end with no trunk pair too close,
no strap or notch case, and no router violation outside its own
blockages. Run r26's trees differ (the leaf buffers are wider and two
repeaters stand on new nets), so its trunks are drawn differently: two of
the nine trunks drawn again in its second round, drawn together in the
second redraw group, came back 0.03 um apart on met4, and
clk_u_ob_read_gate_u_icg_s0_1_net kept a met1 wire on the VPWR rail at
(2,905.1, 1,041.8), 2.4 um long, which the router reported in every
session that drew it.

3. Routing, ECO and fix rounds
==============================

=====================================  ==========================  ==========================
Figure (flow's own reading)            Run r25                     Run r26
=====================================  ==========================  ==========================
Global route: overflow, setup, hold    0, -0.696 (TNS -40.38),     0, -0.715 (TNS -48.71),
                                       +0.112                      +0.102
Detailed routing: violations left      4 (2 met4 spacing, 2 met1   9 (met1 and met2 shorts at
                                       shorts at macro edges)      the corners of u_ab0 and
                                                                   u_ab1)
ECO: setup and hold before             -0.245, +0.037              -0.310, -0.000
ECO: input pin buffers                 33                          33
Fix rounds 1 to 3: setup after repair  +0.071, +0.093, +0.101      +0.023, +0.034, +0.082
Router violations after each round     0, 0, 0                     0, 0, 0
Final database: setup, hold            +0.101, +0.040              +0.083, +0.100
=====================================  ==========================  ==========================

The fix rounds split long nets with a buf_8 halfway between the driver
and its loads (run r25: six splits over the three rounds, run r26: fourteen). In run r26 the
third round put fix3_split_buffer_0 halfway between place33046, a buf_16
at (749.3, 557.6) by the south channel's east mouth, and 17 loads in the
channel between u_ab1 and u_ab0 (8 of them diodes); the half-way point
(634.2, 793.8) lies inside u_ab1, and the buffer was legalized at (735.1,
791.5) on the macro's east face. Its route leaves there east and south,
runs west through the channel below u_ab1 to the block's west edge, north
along it and east again into the upper channel to the loads at x = 512 um:
1,990 um for a span of 482 um, with seven diodes on it. The route around
the macro's east face and the upper channel's east mouth, which the
straight path takes, was not chosen by the fix round's global route;
why (congestion there, or the route's cost) was not traced.

4. Sign-off
===========

=====================  ======================================  ======================================
Check                  Run r25s (branch, lock N/A)             Run r26s (main, recorded)
=====================  ======================================  ======================================
lvs                    clean (black-box SRAMs)                 1 short: VPWR to
                                                               clk_u_ob_read_gate_u_icg_s0_1_net
routing                no marker                               2: that short (met1), and met4
                                                               spacing between clk_stk_s2_24_net
                                                               and jg_cfg_clk at (1,364.5, 1,031.9)
drc                    no marker (density not checked)         1 m4.2 at (1,364.51, 1,031.90), the
                                                               trunk pair of routing
slack                  passes (every mode and corner)          passes (every mode and corner)
clocks                 tt_025C_1v80 clock slew 151.85 ps       passes
                       against 150 ps at 56 register clock
                       pins, both modes
electrical             passes                                  16 pins at ss_100C_1v60 (9 at
                                                               tt_025C_1v80): the detour net of
                                                               section 3, worst 1.144 ns, and a
                                                               clkbuf_4 of the repair (split37784)
                                                               with six diodes, 0.786 ns
antenna                0 nets                                  0 nets
power, IR drop         137.66 mW (clock 27.97 mW), 0.67%       144.00 mW (clock 34.20 mW), 0.71%
                       (12.0 mV); estimates                    (12.7 mV); estimates
=====================  ======================================  ======================================

In both, every other check passes (gate-level simulation, equivalence, the
RTL match, crossings, mutants, bench and coverage, rebuilt views, grid,
macros, placement, parasitics, corners, constraints, exceptions, sdc,
power and ir); in run r25s the lvs, routing, electrical, slack and clocks
rows of the pending file stood over checks that passed (sign-off then marks
the row's check FAIL: "nothing fails under the pending row").

Run r25s shows that the trunk stage of commit a4e9bad and the fix stage
can give a layout with clean LVS, no routing marker and no electrical or
timing miss. Its trees are run r22's, whose clkbuf_8 leaves miss the
typical-corner clock slew, and whose gate clock pins on clk_stk_s1_4_net
read 0.356 ns at ss_100C_1v60 on the flow's extraction (the own clock tree
check of commit 9119926, run by hand on run r25's final database). Run
r26's trees answer both, and its misses are its trunk stage's two trunk
cases and one fix-round split.

5. Own checks (run r26's final database, make own-checks in run r26s)
======================================================================

- Scan shift through all eight chains, four-state reset: pass.
- Clock tree (on the flow's extraction of each corner, commit 9119926):
  every clock network pin at most 0.35 ns at both corners in both modes;
  stk_clk insertion 3.106 to 3.939 ns, skew 0.833 ns at ss_100C_1v60
  (run r22's database read on the same extraction: 3.142 to 3.881 ns,
  0.740 ns; run r25's: 3.140 to 3.919 ns, 0.779 ns, and 15 pins at 0.356
  ns); ras_clk 3.308 to 3.730 ns, skew 0.422 ns. At ff_n40C_1v95 stk_clk
  1.199 to 1.476 ns.
- Routing layers: trunk figure 100.00% by length, but one shape, the met1
  wire of clk_u_ob_read_gate_u_icg_s0_1_net on the VPWR rail, lies beyond
  2.0 um of its pins, so the check fails; 0 data nets above met4.
- Detours (scripts/report_detours.tcl, commit 78ec811): the net of
  fix3_split_buffer_0, 1,990 um for 482 um. The check as run inside r26s
  (commit 2a1d527) counted the net's seven diodes as pins, left it out and
  passed; from commit 78ec811 diodes do not count and the check fails.
- Floorplan: pass. Context check: pass at every corner; the input group
  now agrees within 4 ps (run r22s: in_data[17], 22 ps), since the input
  pins' nets are a few micrometres long.

Run r25's final database, with the branch's own checks: scan shift,
reset X, clock tree (on the check's own extraction), routing layers (trunk
figure 100.00%, no shape off the rule), floorplan and context pass; with
main's scripts its clock tree check fails (above) and the detour check
passes.

6. Not checked
==============

Why the fix round's global route took the detour was not traced. A
split point inside a macro is the common factor of run r26's detour and
run r22's two, but a rule that moves the split point out of the macro has
not been written or tried. Run r26's two trunk cases were not traced to
the router's reasons. The tree changes were judged only on run r26 itself,
not on a placement estimate first.
