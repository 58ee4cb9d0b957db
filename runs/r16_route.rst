.. ============================================================================
.. r16_route.rst   runs r15d and r16, trials t16a and t16b: detailed routing
.. ============================================================================

=========================================================
Runs r15d and r16: the pins without access, the trunks
=========================================================

1. Run r15d: global routing in two sessions
============================================

Run r15c's global routing stopped in the incremental reroute after the
repair (GRT-0228, runs/r15_clock.rst, section 10). A second full global
routing in one session crashes, so the stage became two (flow of this
record's commit): 5_1_repair routes, repairs slew, capacitance, setup and
hold on the global routes and writes the repaired placement; 5_1_grt reads
it in a new session, routes it afresh, repairs antennas and writes the
guides. Run r15d ran both on run r15c's trunk database:

=========================  ===================================================
Stage                      Result
=========================  ===================================================
5_1_repair (625 s)         worst slack -2.34 ns before the repair, -0.642 ns
                           after it (TNS -25.9 ns), hold +0.101 ns
5_1_grt (275 s)            overflow 0 after the extra iterations; worst slack
                           -0.783 ns on the new routes (TNS -34.05 ns), hold
                           +0.101 ns; antenna repair: 908, 40 and 9
                           violations at the start of its three
                           rounds, 2,703 diodes
5_2_route (231 s)          stopped on the same 16 pins as run r15 (DRT-1231)
=========================  ===================================================

The global routing's use of the layers, from 5_1_grt's log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            960595        287035           29.88%             0 /  0 /  0
    met2           1002271        234807           23.43%             0 /  0 /  0
    met3            772237         68638            8.89%             0 /  0 /  0
    met4            533896         26743            5.01%             0 /  0 /  0

2. The cause of the pins without access
========================================

Run r15c had changed the trunk wires, yet detailed routing stopped on the
same pins as run r15, among them ``_180977_/B``, the B input of an xnor2
whose nearest trunk cell is more than 40 um away. So the trunks were not
the cause, and runs/r15_clock.rst, section 10, which put it on their via
stacks, was wrong. Counting the nets with wires in each database:

=========================  ====================================
Database                   Nets with wires
=========================  ====================================
5_1_repair.odb             631 (the trunks)
5_1_grt.odb                99,257 (the trunks and 98,626 more)
=========================  ====================================

The antenna repair in 5_1_grt said why::

    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.

Once any net has wires, repair_antennas takes the routing for detailed
routing. It builds wires from the global routes for its check and, so
taking them, leaves them in the database: segments between gcell centres
with a via dropped onto each pin (``met1 ( 1062640 693450 ) ( * 694975 )
L1M1_PR`` on ``_180977_/B``'s own net, from the database written out as
DEF). Detailed routing then starts from those wires, and their vias took
the only access points of 16 pins. Run r12, with no wire before global
routing, never had them.

The fix (global_route.tcl): after the antenna repair, the wires of every
net that is not a trunk or a supply are removed; the diodes and the guides
stay. Trial t16b took run r15d's 5_1_grt database, removed the 98,626
nets' wires in the same way and started detailed routing (8 threads, one
iteration): it went past the point where runs r15 and r15d stopped without
a DRT-1231, and its log held none of the 103 MB of "marker bloat"
warnings. It was stopped at 70% of its first iteration (31,243 violations
then) to free the cores for run r16.

3. Trial t16a: trunk cells clear of the straps, guards by shape
================================================================

Run r15c's trunk routing left six violations (two met4 spacing violations
to straps, four against the guard blockages at the ras_clk multiplexer).
Reading them in its database:

* ``clk_stk_leaf_211``, a leaf buffer, stood under a VGND strap
  (747.16 to 748.76 um; the cell from 747.96 um). The tree stage had moved
  it clear, and its repair legalized it back. ``trunk_antenna_28``, a diode
  of the trunk stage, stood beside a VPWR strap (1243.84 um against
  1243.96 um). A via stack from a pin there has no room to reach met4.
* The select pin of ``u_ras_clock_mux.u_mux`` wraps round its two data
  pins, both trunk pins; the guard was drawn over the select pin's box,
  which covers them.

The trunk stage now moves every movable cell with a trunk pin 2 um clear of
the met4 straps, to the nearer free sites (with the placement padding to the
fixed cells), holds it while its neighbours are legalized, and guards each
shape of other nets' pins, grown by 0.2 um, instead of the pin's box. Trial
t16a ran the stage so changed (6 threads, scratch checkout) on run r15c's
tree database:

=====================================  ==============  ==============
Figure                                 r15c            t16a
=====================================  ==============  ==============
Trunk cells moved clear of the straps  n/a             341
Trunk pins within 2 um of a strap      not counted     0
Other nets' pins guarded               8,148 (boxes)   8,004 (29,734
                                                       shapes)
Router violations                      6               2
Antenna nets after the last session    0 (2 sessions)  0 (2 sessions)
=====================================  ==============  ==============

Both violations left are met1 spacing between the multiplexer's A1 trunk
wire and the guard over its select pin (0.07 um to the guard's edge; the
select pin's li1 lies 0.27 um from the wire, and on another layer). The
guard is gone once the trunks are routed, so the stage now counts such
violations apart from those against any wire.

4. Run r16
==========

Run r16 goes on from run r15's tree stage with the flow of commit da6c205:
trunk stage as in trial t16a, global routing in two sessions, the antenna
check's wires removed before detailed routing. The stages up to detailed
routing gave these figures:

=====================  =======  ===============================================
Stage                  Time     Result
=====================  =======  ===============================================
5_0_trunks             450 s    341 cells moved clear of the straps; 2 router
                                violations, both against the stage's own
                                guards; 2 antenna nets after the first
                                session, 0 after the second; trunk figure
                                96.74% (1,061 shapes off met4 and met5)
5_1_repair             631 s    worst slack -3.42 ns before the repair,
                                -0.625 ns after it (TNS -28.2 ns), hold
                                +0.100 ns
5_1_grt                240 s    overflow 0; worst slack -0.697 ns (TNS -49.1
                                ns), hold +0.100 ns; 900, 42 and 14 antenna
                                violations at the start of the three rounds,
                                2,829 diodes; the antenna check's wires
                                removed from 98,768 nets
=====================  =======  ===============================================

Detailed routing then ran without a pin short of an access point. Its
violation count fell more slowly than run r12's:

=========  ==========  ==========  ===============
Iteration  Run r12     Run r16     Run r16 (time)
=========  ==========  ==========  ===============
0          52,213      72,399      9 min
1          28,675      39,921      12 min
2          26,735      32,737      10 min
3          3,895       9,815       12 min
4          1,501       5,977       10 min
5          1,105       5,230       8 min
6          935         4,791       8 min
7                      4,649       6 min
8                      4,217       8 min
9                      3,562       19 min
10                     2,492       13 min
11                     2,258       12 min
=========  ==========  ==========  ===============

After iteration 11, run r16's violations lay mostly on met1 (965 shorts,
319 spacing) and met2 (592 shorts, 222 spacing), with 12 spacing
violations on met5, where only the trunks and the supply run, that no
iteration changed. The twelfth iteration was still running after 31
minutes, so the remaining eight would not have ended within the session,
and the run was stopped there (the router writes nothing before its last
iteration). Run r12's later iterations are not listed; it reached 935 in
its seventh.

5. Trial t16c: larger global-route adjustments
===============================================

Detailed routing spent most of its iterations on met1 and met2, and global
routing had put 2.14 million um of wire on met1 and 1.69 million um on
met2 against 0.39 million um on met3, with the margins of the lower layers
at 25% (met1), 20% (met2) and 10% (met3 and met4). Trial t16c reran the
first global routing session on run r16's trunk database with 45%, 35%,
15% and 10%, so that more wire would go to met3. Demand on met3 rose from
68,638 to 117,939 gcell tracks, but 84 overflow was left after the 30
extra iterations, and the stage stopped there::

    met1            679303        255875           37.67%             2 /  0 / 27
    met2            763803        245961           32.20%             0 /  3 / 19
    met3            696453        117939           16.93%             3 /  0 / 31
    met4            533764         49016            9.18%             0 /  1 /  7

The overflowing gcells lie beside and inside the side edges of the SRAM
columns (x = 724 to 738 um and 2,235 to 2,270 um), where the nets reach the
SRAM pins; with the larger margins several of them keep no capacity at all
("capacity:0 usage:1"). Larger margins would need the SRAM pin gcells kept
at the present ones, which was not tried.

6. Where run r16's detailed routing stalls
===========================================

The router writes its report only after its last iteration, so trial t16d
ran run r16's global routing database again (8 threads, four iterations,
a report after each). Its counts equalled run r16's (72,399, 39,921,
32,737, 9,815, 5,977). The violations of each report were sorted by place:

===========================================  ===========  ===========
Zone                                         Iteration 1  Iteration 4
===========================================  ===========  ===========
West column inner edge, x 700 to 830 um      2,939        3,480
East column inner edge, x 2,150 to 2,280 um  1,660        2,168
Elsewhere                                    15,469       329
Total in the report                          20,068       5,977
===========================================  ===========  ===========

After four iterations, 94.5% lie within about 50 um of the inner edges of
the two SRAM columns (x 720 to 780 um and 2,210 to 2,260 um), beside the
three channels between the SRAMs of each column: y 940 to 1,100 um round
the channel from 1,007.4 to 1,080.8 um, 1,460 to 1,600 um round the one
from 1,497.3 to 1,577.6 um, and 560 to 620 um round the one from 517.5 to
590.9 um. Those channels hold the SRAMs' top and bottom pin rows (70 to 144
pins each), and every net of a channel leaves it through its mouth at the
inner edge, where the placer had put logic up to the macro halo (2 um).
Global routing counted no overflow there with margins of 25% and 20% on
met1 and met2, and overflowed there with 45% and 35% (trial t16c), so the
mouths are full. The fix (flow of the commit that adds this section): a
placement blockage at each mouth, 50 um deep from the halo and 60 um above
and below the channel, stopping 10 um short of an SRAM clock pin on the
inner edge, whose driver sits beside it (clk0 lies 42 um from the channel
on four macros of each column).

7. Run r17
==========

Run r17 starts again from the macro placement with the mouth blockages of
commit 5c996a0 (soft, since with hard blockages the quick flow of CI failed
the placement check on 550 well taps that stand in the mouths' rows). After
its global placement the six mouths held few cells, where run r16's
global routing database had many (counted inside the same rectangles):

=====================================  =====================  =====================
Mouth (corner, um)                     Run r16, 5_1_grt       Run r17, 3_1_global
=====================================  =====================  =====================
West, 734.8 x 1,465.6 (7,180 um2)      429 cells, 4,840 um2   4 cells, 19 um2
West, 734.8 x 947.4 (9,668 um2)        567 cells, 6,232 um2   6 cells, 50 um2
West, 734.8 x 485.8 (6,835 um2)        149 cells, 1,861 um2   4 cells, 23 um2
East, 2,198.8 x 1,465.6 (7,180 um2)    46 cells, 900 um2      0 cells
East, 2,198.8 x 947.4 (9,668 um2)      671 cells, 5,329 um2   9 cells, 44 um2
East, 2,198.8 x 485.8 (6,835 um2)      347 cells, 3,308 um2   7 cells, 68 um2
=====================================  =====================  =====================

Its placement and tree stages read, at ss_100C_1v60 on the placement
estimate, setup -0.257 ns after placement (run r15: -0.560 ns) and +0.02 ns
after the tree stage's repair (run r15: -0.324 ns), hold +0.10 ns. Its trunk
stage (428 s) moved 390 cells clear of the straps, with 2 trunk pins still
within 2 um of one on cells that the stage does not move (it warned of no
cell without free sites; which cells was not read), and left 2 router
violations, both against its own guards, and no antenna net after two
sessions. Its routing is recorded in runs/r17_route.rst.

8. Not checked
==============

Run r16's detailed routing did not end, so its violations after twenty
iterations, its antenna stage and everything after it were not seen; the
12 met5 spacing violations were not read. The grouped trunk routing
(pending row trunk_share) and the clock skew aim were not taken up in
this run.
