.. ============================================================================
.. r32_route.rst   run r32: the rebuilt input hold laid out to GDS
.. ============================================================================

========================================
Run r32 and its sign-off r32s
========================================

Run r32 builds the RTL of commit d0a35ff with the flow of that commit,
from synthesis to GDS and views, with ``make all`` in a clean clone on
cores 0 to 11 and build folder /var/cache/stk-build-r32. The views stage
was stopped with its machine and finished in a checkout of commit 47b28b6,
whose RTL, constraints and flow are those of commit d0a35ff, so no other
stage ran again (the stages rerun on a change of their inputs' content).
Sign-off r32s is ``make signoff SIGNOFF_FLAGS=--record`` in that checkout,
with the views of run r32 copied into views/ (``make update-views``).

1. Changes since run r31
========================

The RTL holds covered beats by the sequencer time of the records ahead
(commits bf90aff to 8e38578), and its logic after the sequencer's status
is registered. The flow gives a trunk that its last drawing leaves in a
real violation to the signal router (commit 15bc029). The trunk stage of
run r32 left no trunk to it.

2. Stages
=========

Slack is the flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           224       121,703 cells
3_1_global      1,812     timing-driven
3_place         207       setup -0.752 (TNS -28.5), hold +0.168
4_cts           317       setup -0.481 (TNS -3.49), hold +0.100
4_shift         66        hold repair for mode shift
5_0_trunks      3,445     8 groups, 0 trunks left to the signal router
5_1_repair      397       repair after global routing
5_1_grt         163       overflow 0, setup -1.203 (TNS -114.8)
5_2_route       2,356     9 violations after the last iteration
5_2_antenna     1,281     217 antenna violations found, 6 after three rounds
5_3_eco         757       setup -0.842 before the repair
5_4_fix         637       setup -0.834 before, -0.175 after
5_5_fix         311       setup -0.326 before, -0.005 after
5_6_fix         316       setup -0.221 before, +0.026 after
5_7_antenna     184       one repair round
final           20        setup -0.002 (TNS -0.002), hold +0.099
views           626       Liberty, LEF and constraints of both modes
==============  ========  ===================================================

Each fix round starts 0.2 to 0.3 ns below the slack that the round before
it ended with, on the extraction of its rerouted nets, and the last one
ended 0.028 ns above the final reading.

3. Sign-off r32s
================

Sign-off r32s reads SIGNOFF FAIL, with 21 checks passed::

    SIGNOFF FAIL stk (not signed off): 21 passed; failed: gatesim, routing,
    lvs, electrical; open: bench, coverage, mutants, slack, goals

Routing, LVS and the electrical check pass their items. They fail only
because their pending rows, of sign-off r31s, match nothing now
(``fail pending/*: nothing fails under the pending row``). The table below
sets the figures beside those of sign-off r31s.

=================================  ==============================  ==============================
Figure                             r31s                            r32s
=================================  ==============================  ==============================
Setup, func, ss_100C_1v60          -0.585 (32 endpoints)           -0.002 (1 endpoint)
Hold, func, ff_n40C_1v95           +0.037                          passes (no miss)
Hold, shift, ff_n40C_1v95          +0.042                          -0.018 (2 endpoints)
Slew and capacitance               34 slew pins (worst 1.025)      0
Routing rules, LVS                 5 markers, 2 shorts             clean
Antenna nets, kit DRC deck         0, clean                        0, clean
IR drop VPWR, VGND                 0.80%, 0.75%                    0.79%, 0.74%
Power (typical, workload)          155.1 mW                        155.4 mW
=================================  ==============================  ==============================

The setup miss is one stage 1 product of the generator::

    fail setup/func/ss_100C_1v60: -0.002103 ns (at least 0),
      u_dash_walker.out_read$_DFFE_PN0P_/Q to u_join_cap.s1_yx_high[21]$_DFFE_PP_/D;
      1 of 19244 endpoints miss

The shift hold miss is on the FIFO's read paths, whose ras_clk leaves are
clocked through the clock multiplexer in mode shift::

    fail hold/shift/ff_n40C_1v95: -0.018129 ns (at least 0),
      u_async_fifo.storage[1][113]$_DFFE_PP_/Q to u_async_fifo.out_data_q[113]$_DFFE_PP_/D;
      2 of 28680 endpoints miss

No stage after the tree stage timed mode shift. The flow of commit 8c7897a
repairs shift hold on the routed database (section 5). The gate-level
simulation fails the joins run, on the synthesized and on the final
netlist, exactly as the RTL bench does (the window behind round-joined
subpaths, 234 cycles against 204), and coverage and mutants are not
measured while a run fails.

4. Own checks
=============

``make own-checks`` ran beside the sign-off on the same database.

============================  ======  =====================================================
Check                         Result  Figure
============================  ======  =====================================================
Scan shift simulation         PASS    8 chains of 1,179 or 1,180 flops (9,434)
Four-state reset simulation   PASS    no difference
Clock tree                    FAIL    12 pins over 0.35 ns at ss_100C_1v60 in both modes,
                                      worst 0.567 ns on clk_stk_s1_15_net; stk_clk skew
                                      0.894 ns, ras_clk 0.205 ns
SRAM address and mask slew    PASS    worst 0.144 ns at ss_100C_1v60, 0.066 ns at
                                      ff_n40C_1v95 (g_ob[0] addr1[0]), an estimate
Routing layers                FAIL    trunk figure 99.99%, 7 shapes of two clock nets
                                      on met3; 0 signal nets above met4
Detours                       PASS
Floorplan and scan            PASS
Context of the views          PASS    models within 20 ps of the flat timing
============================  ======  =====================================================

The clock tree miss is one trunk. clk_stk_s1_15 drives four clock buffers
in the channel east of the right SRAM column, about 870 um away, and its
trunk was drawn 1,685 um long (896 um on met5, 789 um on met4) against
1,002 um for the same net and loads in run r31. Its capacitance rose from
0.154 to 0.327 pF on the slow extraction. The trunk stage's reports do not
name the net, and why its router went round was not traced.

5. Trial t32: shift hold on the routed database
===============================================

Stage 5_6_shift (flow/shift_fix.tcl, commit 8c7897a) reads the extraction
of the last fix round with the shift constraints alone and repairs hold to
0.05 ns, then routes the new cells' nets as the fix rounds do. Trial t32
ran it by hand on run r32's 5_6_fix database in the scratch folder
/var/cache/stk-shiftfix::

    shift fix: before, shift hold -0.018 ns
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    shift fix: after the repair, shift hold 0.051 ns
    shift fix: 56 nets routed again
    fix_route: round 1 ended with 0 violations

On the extraction of the rerouted database shift hold reads +0.051 ns,
and the flow's report reads func setup +0.01 ns and hold +0.099 ns. The
last antenna stage and sign-off were not run on the trial's database.

6. Trial t32c: repeaters on long star wires
===========================================

The clock trees of commit 3fb9b77 give every star wire over 700 um a
repeater half way, in the gated trees too (900 and 1,000 um before), so a
trunk drawn round a blockage stays within the slew limit. Trial t32c ran
the tree stage of that commit by hand on run r32's placed database in the
scratch folder /var/cache/stk-ctstest.

============================  ==============================  ==============================
Figure                        r32 4_cts                       t32c
============================  ==============================  ==============================
stk_clk stages                8                               9
Output buffer read gate tree  3 stages                        4 stages
Setup (placement parasitics)  -0.481 (TNS -3.49)              -0.528 (TNS -4.66)
Hold                          +0.100                          +0.100
============================  ==============================  ==============================

The trunk stage, routing and the clock tree check were not run on the
trial's trees.

7. Not checked
==============

The detour of clk_stk_s1_15_net was not traced to its cause. The shift
views were not checked in a parent design. Sign-off's record check
compared nothing (``--record`` writes runs/signoff.csv).
