.. ============================================================================
.. r18_route.rst   run r18: routing with the trunk wires held fixed
.. ============================================================================

============================================
Run r18: routing with the trunk wires fixed
============================================

1. Detailed routing
===================

Run r18 goes on from run r17's global routing database (run r17's record,
section 1) with the flow of commit dea2ceb, in which every trunk wire is
written FIXED before each detailed routing and ROUTED after it
(flow/trunk_wires.tcl). Detailed routing (12 threads) took 67 minutes and
ended clean, where run r17's ended at 5 violations, 4 of them on trunks
that it had redrawn:

=========  ==========  ==========  ==========
Iteration  Run r17     Run r18     r18 (min)
=========  ==========  ==========  ==========
0          64,740      64,724      11.6
1          34,277      34,261      13.5
2          27,279      27,263      9.5
3          3,773       3,757       7.6
4          1,425       1,409       2.9
6          753         737         3.2
8          665         649         1.9
10         341         325         1.9
12         195         179         1.0
16         69          53          1.3
18         6           9           0.6
19         5           1           0.3
20         5           0           0.0
=========  ==========  ==========  ==========

The router's last lines::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4314587 um.
    Total wire length on LAYER met4 = 131834 um.
    Total wire length on LAYER met5 = 32842 um.
    trunk_wires: 637 trunk wires written ROUTED
    [INFO ANT-0002] Found 113 net violations.

The routing-layer check (scripts/check_routing_layers.tcl) on the routed
database read the trunk stage's figure unchanged, so no trunk wire was
drawn again, and no data net above met4::

    trunk length on met4/met5 at 2x width, um       79034.2
    trunk figure, %                                   96.86
    FAIL  trunk figure 96.86%, 983 shapes off met4/met5 or under 2x width beyond 2.0 um of a pin
    signal nets above met4                                0

The trunk figure stays below the specification's 100% for the cause given
in signoff/pending (trunk_share): the pin windows of neighbouring trunks
are open together while the trunks route.

2. Antenna stage
================

The antenna stage (5_2_antenna, 46 minutes) ran its three rounds of diodes
and detailed rerouting with the trunk wires fixed. Every round's router
ended clean, and no trunk was left open:

=====  ======================  ======  ==============================
Round  Nets over the ratio     Diodes  Router
=====  ======================  ======  ==============================
1      113                     440     2,736 after iteration 0, 0
                                       after iteration 6
2      24                      239     535 after iteration 0, 0
                                       after iteration 3
3      14                      173     0 at the end
After  10                      n/a     n/a
=====  ======================  ======  ==============================

The ten nets left all end on an SRAM data input (din0) on met4, for
example ``g_ob[1].u_ob.u_macro/din0[16]`` at a side-area ratio of 21,000
against 13,580. One diode at such a pin does not answer the ratio (the
SRAM LEF's copy gives each input 0.06 um2 of gate area), and the fix stage
buffers each SRAM input that the check names, 5 um outside the macro
(datasheet, section 7.2).

3. Trial t18: trunks routed in groups
=====================================

The trunk figure stays below 100% because all pin windows are open while
the trunks route, and at a hub one trunk rises through a neighbour's window.
Trial t18 (scratch checkout, 6 threads) routed run r17's trunks in groups,
one OpenROAD session a group, with only that group's windows open, two
trunks sharing a group only when their windows stand a gcell apart, the
earlier groups' wires written FIXED, the pins of later groups guarded, and
a last session that draws again any trunk left in a violation with another
trunk. The change is held on the branch grouped-trunks (commit c38df0c),
not on the main line, since it reruns every stage from the trunks.

=====================================  ===================  ===================
Figure                                 Run r17              Trial t18
=====================================  ===================  ===================
Groups                                 1                    7 (245, 183, 126,
                                                            58, 18, 6 and 1
                                                            trunks)
Trunk stage time                       428 s (12 threads)   3,381 s (6
                                                            threads, two
                                                            rounds of eight
                                                            sessions)
Trunk figure after the trunk stage     96.86%               100.00%
Router violations                      2, against the       5, against the
                                       stage's blockages    stage's blockages
Antenna nets after the trunk stage     0                    0
Global-route overflow                  0                    0
Setup after 5_1_grt (stk_clk)          -0.76 ns             -0.716 ns
Detailed routing, iteration 0          64,740               65,017
=====================================  ===================  ===================

The trial's first attempt ended with one met4 short between two trunks: a
trunk of the second group had run round three sides of a third-group input
pin under a met5 strap, and the guard of a fourth-group pin closed the
fourth side. Guards of 1.0 um round later groups' pins, tried first, left
the first group with six shorts to the straps and 42 violations against
the guards; the cleanup session cleared the short. Its global routing first
stopped on ODB-0373 (a diode on a do-not-touch trunk), since two trunk pins
at 308 and 326 against a ratio of 400 lay inside the antenna repair's 30%
margin; the trunk stage now gives such pins diodes too. The trial's
detailed routing ran without the trunk wires held fixed and was stopped in
its second iteration, so the trunk figure after detailed routing with
groups is not measured.

Run r19 runs the branch's flow (commit c38df0c, with the trunk wires held
fixed in every later detailed routing) from run r17's tree stage, in a
build folder of its own. Its trunk stage repeated the trial's figures
(2,400 s at 8 threads, two rounds, 5 router violations, all against the
stage's own blockages, no antenna net), and the routing-layer check on its
database passed::

    trunk figure, %                                  100.00
    signal nets above met4                                0
    check_routing_layers: PASS

Its global routing ended without overflow, with setup -0.716 ns (TNS
-32.22 ns) and hold +0.102 ns on the final global routes. Its detailed
routing, with the trunk wires held fixed, counted 64,974, 34,867, 26,961,
3,652 and 1,146 violations after iterations 0 to 4, 89 after iteration
16, and 468, 133 and 61 after iterations 17 to 19 (run r18: 9, 1 and 0);
it was stopped in its last iteration at landing, so nothing of it is
written.

4. ECO
======

The ECO stage read setup -0.434 ns and hold +0.011 ns on the extraction
of the antenna stage's database, with 93 slew or capacitance misses. Its
repair stopped in the first session::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_183028_/X' and net '_011449_' at grid (1590450, 1493850): found route to 1 pins, expected 2

The repair estimates each net that it changes from its incremental global
route, and could not follow this one, a net of three pins in two gcells,
to every pin. A full global routing in the session before the repair
stopped at the same net, and estimating the changed nets on the placement
while the rest kept the extraction ended in EST-0104 (inconsistent
parasitics state), both in scratch trials. The stage now names such a net,
exits, and keeps the net, its driver and its loads out of the repair in a
new session (commit 0195cf2); the fix stage does the same (commit 87ef34d).
The second session sized up 67 drivers over a slew or capacitance limit,
and its timing repair resized 43 cells and put in one buffer::

    final |       0 |      43 |        1 |      0 |     0 |    +0.0% |    0.039 |        0.0 |        0.0 |      1 | u_join_cap.s3_reach\[10\]$_DFFE_P

Its router rerouted 239 nets in one attempt and ended clean after nine
iterations (39 minutes; 1,634 violations after the first), with the trunk
wires held fixed. Its fifth and sixth iterations took 13 and 11 minutes on a few
tiles. The stage took 2,636 s in all.

5. Fix stage
============

The fix stage's first round (5_4_fix, 1,076 s, commit 87ef34d) read setup
-0.191 ns and hold +0.013 ns on the extraction of the ECO's database, with
the worst path ending at ``u_join_cap.s1_xy_low[24]``. It put in 186
diodes, sized up ten drivers of nets with four diodes or more (buf_12 to
buf_16 on the SRAM data input nets of section 2), buffered 12 SRAM inputs
for the antenna ratio and 26 for slew, sized 24 other drivers, buffered 2
more and 2 SRAM outputs, and its timing repair, with no net to keep out,
resized 23 cells and put in one buffer (setup +0.013 ns in its reading).
Its router rerouted 250 nets and ended clean in one round of eight
iterations (1,824 violations after the first).

The second round (5_5_fix, 810 s) read setup -1.003 ns on the extraction
of the first round's database (that path was not read). It put in 151
diodes, sized eight drivers of nets with four diodes or more (seven more
already at buf_16 were left), buffered two SRAM inputs for slew and sized
four drivers, which brought setup to -0.437 ns; its timing repair resized
23 cells (+0.106 ns in its reading). Its router rerouted 112 nets and
ended clean after seven iterations.

6. Final database and partial sign-off
======================================

The final stage, extraction and report ran on the second fix round's
database. The flow's reading of the final extraction at ss_100C_1v60
(setup) and ff_n40C_1v95 (hold)::

    stk_clk    setup wns    0.108  tns      0.000  endpoints  18139  hold wns 0.02  tns 0.000
    ras_clk    setup wns    0.108  tns      0.000  endpoints    657  hold wns 0.125  tns 0.000

The views stage stopped in its slow-corner session (``key "ras_clk" not
known in dictionary``): the port timing keeps, for each input, the worst
path of all capturing clocks, and the timing model has an arc of an input
to ras_clk that this worst path does not give. Timing each clock on its
own (find_timing_paths to the clock) crashed the session (signal 11) and
was reverted. A copy of the script that printed each missing arc, run on
the same database, named the two reset inputs: the timing model has
setup arcs from ras_rst_n to ras_clk and from stk_rst_n to stk_clk, while
the port timing found no path at all from either port (their only
constraint is a maximum delay of 12.5 ns with clock latency ignored).
Run r18 has no views, and the whole sign-off, which needs them, was not
started. Parts of sign-off ran on the final database
instead, each with its own output folder:

===========  ========  ========================================================
Check        Verdict   Items
===========  ========  ========================================================
placement    PASS      4 of 4
macros       PASS      7 of 7
grid         PASS      7 of 7
routing      FAIL      5 of 7: 61 met4 spacing violations between a trunk and
                       a signal net, 2 met5 spacing violations between two
                       trunks
antenna      OPEN      2 nets: g_ob[0].u_ob.p0_wdata[31] on met3 at
                       place33248/A (725.52 against 400), net33302 on met4
                       at an SRAM data input (24,044.67 against 9,589.76)
slack        PASS      48 of 48, both modes, every corner (setup +0.108 ns,
                       hold +0.020 ns)
corners      PASS      12 of 12
parasitics   PASS      3 of 3
clocks       PASS      13 of 13
lvs          PASS      10 of 10 (the SRAMs black boxes, the kit's)
electrical   FAIL      11 of 19: 51 pins over the 0.75 ns slew limit at
                       ss_100C_1v60 (worst place33248/A, 2.028 ns), 3 at the
                       other corners; u_packer.head_word[31]'s flop drives
                       452.4 fF against 341.5 fF
===========  ========  ========================================================

The sign-off's routing check reads the layout with its own checker and
holds the trunks to the LEF's spacing; the flow's router, which held the
trunk wires fixed, reported none of the 61 met4 violations. 54 of the 63
lie at x 700 to 800 um, 2,200 to 2,300 um and 2,900 to 3,100 um, beside
the SRAM columns' edges and the east ports. Two of them were read in the
DEF that the check wrote. Each trunk segment is 0.6 um wide, by the
net's rule and by a rectangle patch of the same width::

    - clk_ras_s0_1_net + NONDEFAULTRULE clock_trunk + ROUTED ...
    NEW met4 ( 2241580 77860 300 ) ( 2241580 525300 300 )
    NEW met4 ( 2241580 77860 ) RECT ( -300 -300 300 447740 )

The signal wire of g_ob[3].u_ob.p1_rdata[10] runs on met4 at x = 2,242.27
um, 0.24 um from the trunk's edge (2,241.88 um), where a 0.3 um wide
trunk would have left 0.39 um. The other, _026596_, ends on met4 0.21 um
above the edge of clk_stk_region_10_net, 0.36 um from a 0.3 um wire's.
Both point to the router taking the fixed trunk wires at the default width.
Blockages over the trunk shapes during each later detailed routing, as
the trunk stage uses for its own windows, are the fix to try. The worst slew is at place33248/A, on the
write-data net g_ob[0].u_ob.p0_wdata[31], which also misses the antenna
ratio; the fix stage sized place33248 up to buf_16 for the nine diodes on
its output net. In the final database that output net (net33248) holds
20 diodes and one load, an SRAM input buffer, and net33302, the other
antenna miss, holds 32 diodes and one SRAM data input: the diodes of the
antenna stage and both fix rounds pile up on the same long SRAM input
nets, whose ratio they do not bring under the limit, and load their
drivers. The layout picture is r18_final.png.

The project's own checks were run on the final database beside these.
The routing-layer check read the trunk figure of the trunk stage (96.86%,
983 shapes off met4 and met5) and no data net above met4. The clock-tree
check (scripts/check_clock_tree.tcl, each mode at each corner) passed at
ff_n40C_1v95 and missed at ss_100C_1v60 in both modes by 3 pins, the
clock inputs of three clock gates at 0.353 to 0.354 ns against 0.35 ns
(u_vb_gate, u_ab_gate, u_ww_cfg_gate). On the routed trees stk_clk has
8,785 sinks, insertion 3.010 to 3.754 ns and skew 0.745 ns, and ras_clk
187 sinks, insertion 3.204 to 3.593 ns and skew 0.388 ns (functional
mode, slow corner); run r12's routed trees had 212 pins over, up to
0.527 ns, and stk_clk skew 1.02 ns. The kit's DRC deck was still running
when this record was written.

7. Trials on the final database
===============================

Three trials ran on run r18's final database after its record above, in
scratch sessions, with the flow of this section's commits.

Obstructions over the fixed trunks. With every trunk wire written FIXED
and an obstruction over each of the trunks' met4 and met5 shapes at the
size drawn (7,970 obstructions over 637 trunks; commit 4d9662f), the
kit's router, run on the whole database as the ECO's router runs
(12 threads), counted 106 violations after its first iteration and none
after its seventh, in 4 minutes 39 seconds of routing. Its own check of
the same database in a scratch session (drt::check_drc) lists each trunk
wire as a short with its own obstruction, at the default width (a 0.3 um
wide box inside the 0.6 um trunk), which confirms how the router reads
the fixed trunks; in routing those fixed-against-fixed pairs are not
counted. The trial's database was not taken further.

Views. The views stage with the reset pins timed behind their unclocked
endpoints (commit 9c1cb2a) wrote the models of all three corners, the
abstract, the netlists and both modes' constraints from the final
database in 548 s (THREADS=2). At each corner the constant between the
model's arcs and the port timing agreed to within 1 ps over 98 stk_clk
and 2 ras_clk constraint arcs, as the stage requires. The worst path from stk_rst_n ends at the test-mode
bypass multiplexer's input _195411_/A1 (slack 10.96 ns), and the worst
from ras_rst_n at three antenna diodes on its net and that multiplexer's
input (8.25 ns, after 4.25 ns of route); the synchronizers' recovery
paths read 11.49 and 9.02 ns.

Trunk spacing by the drawn shapes. A check of every pair of trunk shapes
on met4 and met5 against the layer's spacing for the wider shape (branch
grouped-trunks-2, ``trunk_spacing_violations`` in flow/trunk_wires.tcl)
found one pair in this database, clk_stk_region_117_net and
clk_stk_s2_31_net on met5, the pair that the sign-off routing check
names; the trunk stage's router had reported nothing there. Run r19's
grouped trunk stage held 34 such met5 pairs, between groups, where each
later group's router read the earlier groups' fixed wires at the default
width.

Clock leaf pins. The ECO's clock leaf buffering (commit bfe3563), run on
this database in a scratch session, read u_vb_gate, u_ab_gate and
u_ww_cfg_gate's clock inputs at 0.403 to 0.405 ns on the flow's
extraction (without derates) and u_dk_cfg_gate's at 0.323 ns, and put a
clkbuf_8 halfway between each of the two leaf nets' drivers and those
pins.
