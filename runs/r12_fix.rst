.. ============================================================================
.. r12_fix.rst   run r12: the fix stage in two rounds, with routing rounds
.. ============================================================================

=========================================================
Run r12: the fix stage in two rounds, with routing rounds
=========================================================

Flow of commit 681ec18. Run r12 reran the fix stage and every stage after
it through ``make`` on run r11's ECO database (5_3_eco.odb and its
extraction, unchanged: every stage up to 5_3_spef was up to date), in a
scratch checkout of the same commit whose build folder was then moved
into place; ``make`` in the repository found every stage up to date
afterwards. Eight threads for the sessions, twelve for the router, as
before.

1. What changed, and why
========================

Run r11s (runs/r11_route.rst, section 5) left, after the fix stage's one
round: one met5 short between two trunk nets, which the fix stage's
router had brought back; 16 antenna nets, some on wires that the stage's
own reroute drew; 16 slew pins a mode, on a net loaded by nine of the
stage's diodes and at one delay cell that has no stronger size; three
m5.2 markers of a data net on met5 beside a trunk. The changes
(``flow/fix.tcl``, ``scripts/fix_route``, Makefile):

- The fix stage runs twice. The second round (5_5_fix) reads the
  extraction of the first round's routed database (5_4_spef) and the first
  round's router report, so it judges the wires that the first round's
  router drew, where run r11 judged only the ECO's.
- Each round routes in up to two routing rounds: when the router ends
  with violations, a second round starts from its routed database
  (section 6 of run r11's record cleared run r11's short that way).
- The driver of a net that gets four diodes or more gets a stronger size
  of its own cell, since the session cannot see the wire that reaches the
  diodes (run r11: _097340_, nine diodes, 0.7765 ns in sign-off).
- A logic or delay cell over the tightened slew limit that has no
  stronger size gets a buf_8 on its output beside it (run r11s:
  hold30131, a dlygate4sd3_1, 0.76 ns). A buffer or inverter of the
  strongest size is left as it was: a first start of this run put a
  buf_4 after a buf_16 repeater (wire30322), which would have driven the
  net more weakly, and was stopped within its first routing minutes; the
  rule was corrected before the run that counts.
- Reports and new cells of each round carry the round's tag (5_4_fix,
  5_5_fix) and prefix (fix, fix2).

2. The run
==========

==============  =========  ==========================================================
Stage           Time       What it did and read
==============  =========  ==========================================================
5_4_fix         1,299 s    before: setup +0.068 ns, hold +0.053 ns (ECO extraction);
                           765 diodes, 39 drivers of nets with 4 to 11 diodes sized
                           (9 buf_16 repeaters left, no stronger size), 42 SRAM
                           inputs buffered for the antenna ratio and 5 for slew, 36
                           drivers sized and 3 single-size cells buffered
                           (hold30131, hold30183, _156370_), 3 SRAM outputs
                           buffered, 71 hold cells; setup +0.130 ns, hold +0.100 ns
                           before routing; 965 cells new, resized or moved, 589 nets
                           and 124 trunk nets routed again; router 5,610 to 0 in 15
                           iterations (19 minutes), one routing round
5_4_spef        74 s       extraction of 5_4_fix.odb at each corner
5_5_fix         691 s      before: setup +0.077 ns, hold +0.060 ns (first round's
                           extraction); 76 diodes, 5 drivers of diode-laden nets and
                           8 others sized, 1 SRAM input buffered for the antenna
                           ratio, no hold cell; 91 cells new, resized or moved, 62
                           nets and 129 trunk nets routed again; router 2,024 to 0
                           in 16 iterations (9 minutes), one routing round
6_final ...     265 s      fill, extraction, report, GDS, views
==============  =========  ==========================================================

The flow's reading of the final database (6_report, final extraction)::

    stk_clk    setup wns    0.121  tns 0.000  hold wns 0.058
    ras_clk    setup wns    0.587  tns 0.000  hold wns 0.171

    +0.12  u_async_fifo.u_ras_reset_sync.stage2  ->  u_packer.space
    +0.16  u_ab1.u_macro (read)                   ->  u_ab1.p0_rdata[31]

A session on the final database and extraction (scratch, the flow's
functional constraints) read no slew or capacitance miss: the nearest
pins are g_ob[1]'s addr1[0] at 0.1467 ns against 0.15 ns and u_ab0's
dout0[0] at 24.3 fF against 27.6 fF. check_antennas named one net,
ab0_rdata[21] on met1 at _144084_/A (side-area ratio 420.17 against 400;
424.07 in run r11s and before the second round). A scratch scan of every
met5 wire and via of the signal and clock nets (odb, 1.6 um, the m5.2
spacing) found no pair of nets closer than the rule on run r12's final
database, and on run r11's found the four pairs that sign-off had named
(the short and the three spacing misses with net28950). The own
routing-layer check: trunk figure 76.29% over 135 trunk nets (76.00% in
run r11), 45 data nets with 199 wires or vias above met4 (48 and 230).
The layout picture of the final database is r12_final.png.

3. Sign-off (run r12s)
======================

``make signoff SIGNOFF_FLAGS=--record`` on run r12's final database and
GDS, at commit 681ec18 (every stage up to date). The pending rows were
written from the flow's readings in section 2 before the run: the
routing, lvs, drc and electrical rows of runs r11s and r11b were taken
out, and the antenna row was reworded to the one net. Sign-off took 50
minutes; the DRC deck ended last, at 2,280 s::

    SIGNOFF OPEN stk (not signed off): 28 passed; open: antenna; not
    applicable: frozen, rebuilt, levels, faults, record

Every prediction held: routing, lvs, drc and electrical passed, and
antenna stood open under its row on the one net that the flow had named,
ab0_rdata[21] on met1 at _144084_/A.

=======================================  ===================  ===================
Figure                                   r11s and r11b        r12s
=======================================  ===================  ===================
Checks passed                            24                   28
Setup slack, worst mode and corner       +0.041 ns            +0.121 ns
Hold and removal slack, worst            +0.025 ns            +0.024 ns
Antenna nets                             16                   1
Kit DRC deck markers                     3 (m5.2)             0
LVS                                      1 short              clean
Router-rule misses, sign-off's checker   4                    0
Slew misses, ss_100C_1v60                16 a mode            none
Capacitance misses, ss_100C_1v60         none                 none
Power at the typical corner (estimate)   126.4 mW             126.5 mW
Static IR drop (estimate)                0.64%                0.64% (11.6 mV)
Cell area                                789,828 um2          790,438 um2
=======================================  ===================  ===================

The worst setup paths in sign-off (func, ss_100C_1v60)::

    +0.1206  u_async_fifo.u_ras_reset_sync.stage2  ->  u_packer.space
    +0.1623  u_ab1.u_macro (read)                   ->  u_ab1.p0_rdata[31]
    +0.2000  u_dash_walker.out_read                 ->  u_join_cap.s1_xx_low[24]

The second rests on the typical-only SRAM view and is an estimate. Worst
hold is +0.0241 ns in shift mode at ff_n40C_1v95 (u_async_fifo.read_gray[0]
to the first stage of its synchronizer); in func mode +0.0578 ns. The own
checks ran beside it: scan shift, reset and the floorplan check passed;
clock slew at the slow corner failed in both modes (212 network pins over
0.35 ns, worst 0.527 ns at the ras_clk mux output; stk_clk insertion 3.108
to 4.843 ns), since the fix stage does not change the clock trees; the
routing-layer check failed (trunk figure 76.29%, 45 data nets with 199
wires or vias above met4). runs/signoff.csv holds run r12s's figures.

What the next run needs, from these readings:

- A remedy for an input pin whose wire a diode does not bring under the
  ratio: the second round put a diode on ab0_rdata[21], and the met1 wire
  at _144084_/A still read 420.17 (why was not found). A stronger size of
  the cell has more gate area on that pin (a nand2_2 has twice a
  nand2_1's).
- Clock trees without long leaf wires on the macro and gated branches
  (runs/r11_route.rst, section 2), and the trunk rule kept through global
  routing; data nets kept off met5.
