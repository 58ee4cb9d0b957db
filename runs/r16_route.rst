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

Run r16 goes on from run r15's tree stage with the flow of this record's
commit: trunk stage as in trial t16a, global routing in two sessions, the
antenna check's wires removed before detailed routing. Its results follow
in this record as its stages end.
