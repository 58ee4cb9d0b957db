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

4. Run r13: sizing for the antenna ratio in both fix rounds (not adopted)
========================================================================

A trial of the first item above, through ``make`` in a scratch checkout
of commit 681ec18 with one change to ``flow/fix.tcl`` (not committed): in
each fix round, a standard cell with an input named by the antenna check
got, besides the diodes, the smallest stronger size of its own cell with
at least 1.5 times the gate area on that pin (cell LEF ANTENNAGATEAREA;
cells on a clock net and scan flops, whose D pin has 0.159 um2 at every
size, kept theirs). A first start sized eleven clkbuf_8 leaf buffers of
stk_clk to clkbuf_16, which would have loaded the trunk nets that drive
them, and was stopped in its first routing minutes; clock-net cells were
then left out.

==============================  ===================  ===================
Figure                          r12                  r13 (trial)
==============================  ===================  ===================
First round: cells sized        none                 65 (116 nets named)
First round: router             0 in 15 iterations   0 in 17 iterations
Second round: nets named        14                   9
Second round: cells sized       none                 8 (_144084_ among them)
Second round: router            0 in 16 iterations   0 in 16 iterations
Setup, hold (flow, final)       +0.121, +0.058 ns    +0.104, +0.082 ns
Antenna nets (flow, final)      1                    2
Slew misses (flow, final)       none                 1 pin, 0.8136 ns
Met5 pairs under 1.6 um         0                    0
==============================  ===================  ===================

The second round's reroute made both of run r13's antenna nets
(u_vb0.p0_rdata[8] and net26526) and its slew miss (place26523/A, on
u_vb0.p0_rdata[8] with a diode of that round), which no later round
judges: the sizing brought _144084_ under the ratio, but the round's
other changes moved the misses elsewhere. Not adopted, and not taken to
sign-off. The flow instead keeps run r12's two rounds and adds a last,
narrow step that only sizes the cells still over the ratio and reroutes
only their nets (section 5).

5. Run r14: a last, narrow antenna step after the fix stage (not adopted)
========================================================================

Trials of a stage after the second fix round (5_6_antenna, script
``flow/antenna_eco.tcl``, not committed), each through ``make`` in a
scratch checkout of commit 681ec18 on run r12's 5_5_fix database: the
routed database is checked, each standard cell off the clock network with
an input over the ratio gets the smallest stronger size with 1.5 times
the gate area on that pin, other pins get diodes, and the changed nets are
routed again. In every form the step sized _144084_ (nand2_1 to nand2_2,
0.2475 to 0.495 um2), which cleared ab0_rdata[21].

================================  ==========  ===========  ==========  =======================
Form                              Antenna     Setup, hold  Slew, cap   Met5 pairs under 1.6 um
================================  ==========  ===========  ==========  =======================
r12 (no such step)                1 net       +0.121,      none        0
                                              +0.058
a: one pass, only the changed     1 net (1)   not read     not read    not read
nets routed, trunks kept
b: up to three passes, diodes     0           +0.16,       not read    not read
for the rest, as in a                         -0.025 (2)
c: one pass, routed with every    0           +0.120,      none        2 places (3)
trunk net afresh (fix_route)                  +0.061
================================  ==========  ===========  ==========  =======================

(1) The router, mending round the resized cell (29 violations to 0),
redrew a met5 piece of the trunk net clknet_6_49_0, which then read a
side-area ratio of 418.29 at seven clkbuf_8 leaf inputs. (2) The diode
passes put diodes on clknet_6_49_0 and then clknet_3_7_0 and rerouted
each of those trunk nets alone, which moved stk_clk hold to -0.025 ns
(u_async_fifo.storage[5][91] to u_drain.skid0[94], flow's final
reading). (3) The data net net28950 ran on met5 1.0 um from the trunk net
clknet_6_54_0 at (2,248.26, 1,295.50) and (2,323.70, 1,275.10) um, the
kind of pair that gave run r11s its three m5.2 markers, with no violation
in the router's report; form c was run once with the trunk rule's spacing
as made (0) and once with it set to each layer's minimum, with the same
two pairs both times. Sign-off would have read routing and drc open on
them, so no form was taken to sign-off, and run r12 stays the flow's
result.

The trunk rule (clock_trunk, cts.tcl) has a spacing of 0 on every layer.
In a scratch session on form c's first database, the router run with that
spacing set to each layer's minimum found 27 violations in its first
iteration, ended clean after five, and left no pair of nets on met5 under
1.6 um; routed afresh in the stage with the same setting, the trunks again
ended with the pair. Why the router passes such a pair was not found. The
next run needs, besides the remedy for the last antenna net: the trunk
rule made with explicit spacing from the clock tree stage on, and a check
of met5 pairs (as the scratch scan above) that sends a data net in such a
pair back to the router, or data nets kept off met5 altogether.
