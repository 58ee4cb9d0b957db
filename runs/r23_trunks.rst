.. ============================================================================
.. r23_trunks.rst   run r23's trunk stage: the three trunks that stayed, and
..                  the stray lower-layer shapes of the trunks drawn again
.. ============================================================================

===========================================
Run r23: trunk stage shapes, read back
===========================================

Run r23 took run r22's tree stage database through the trunk stage of
commit a34a24f, global routing (0 overflow, setup -0.63 ns) and into
detailed routing, which was stopped in its first iteration in favour of runs r25 and r26
below. This record reads its trunk stage database (5_0_trunks.odb) back
shape by shape. Every figure here was read from that database with
OpenROAD in a session of its own; none is from sign-off.

1. The three trunks that came back
==================================

The strap and notch search (trunk_spacing_violations) named three trunks
after the trunks were drawn again in both rounds. Their met4 and met5
shapes near the markers, in um:

=====================================  =====================================  ===================================
Trunk                                  Shape                                  Neighbour
=====================================  =====================================  ===================================
clk_u_ob_read_gate_u_icg_s0_0_net      met5 run (2935.03 to 2938.94,          VGND strap, top edge at y 1049.14:
                                       y 1052.30), 3.2 um wide, between two   gap 1.56 um, spacing 1.6 um
                                       via4s: y 1050.70 to 1053.90
clk_stk_s3_40_net                      met5 stub (x 1389.66, y 661.30 to      VPWR strap, bottom edge at
                                       661.98), 3.2 um wide, its end          y 665.14: gap 1.56 um
                                       extended by 1.6 um to y 663.58
clk_stk_s2_43_net                      met5 runs at y 510.60 (to x 2965.62)   itself: a notch 1.3 um by 4.6 um
                                       and y 515.10 (from x 2961.02), joined  (2962.62 to 2967.22, y 512.20 to
                                       by a vertical run at x 2961.02         513.50) that no shape fills
=====================================  =====================================  ===================================

Both strap cases are 40 nm short, and both would pass at met5's default
width of 1.6 um (a gap of 2.36 um): the router places short met5 runs of a
trunk as if they were drawn at the default width, beside a supply strap as
beside a trunk routed already (run r21, section 1 of r22_route.rst). The
notch is between two runs of one net on neighbouring tracks 4.5 um apart;
the router keeps no spacing between runs of one net. Drawn again, all
three came back in the same place, since nothing round them had changed.

From commit 2b4bd38 the trunk stage guards each met5 supply strap by
0.8 um while trunks route, half the difference between the trunk rule's
width and the default; a run that keeps the spacing to the guard at the
default width keeps it to the strap at the trunk width. From commit
a4e9bad the met5 shapes of trunks routed already are guarded the same
way. A notch is filled instead: fill_trunk_notches (flow/trunk_wires.tcl)
draws the gap between two facing runs of one trunk as a patch of the net.
On run r23's database it filled clk_stk_s2_43_net's notch, and the search
then named only the two strap cases. The bad input
tests/cases/bad_trunk_notch.tcl now also expects the fill to clear the
notch it makes ("filled 1, after the fill 0").

Counting patches in the search at first named two more notches,
clk_stk_region_56_net and clk_stk_region_113_net on met5: each was a
minimum-area patch of the router (1.87 by 1.6 um) lying wholly inside the
net's own wire, whose edge stood 1.0 to 1.13 um from another of the net's
shapes. A shape that lies inside another of its net on its layer is now
left out of the search.

2. Shapes of the trunks drawn again
===================================

The routing layer check (scripts/check_routing_layers.tcl) on run r23's
trunk stage database reads a trunk figure of 99.96%: 15 shapes on met1 to
met3 beyond 2.0 um of their own net's pins, 32.4 um in all. The ten that
the check lists (it lists no more) are on clk_stk_s0_5_net,
clk_stk_s1_9_net and clk_stk_s2_29_net, three of the 14 trunks that the
stage drew again in one session after the last group.
For example, clk_stk_s0_5_net has 1.6 um of met3 and a via4 at
(2,434.9, 585.0) and (2,436.4, 585.0), over the 6.7 um wide output pin of
its load clk_stk_s1_9 (a clkbuf_16), and clk_stk_s1_9_net, drawn again in
the same session, has 7.6 um of met3 from (2,432.8, 585.7), beside that
buffer's input pin on clk_stk_s0_5_net: each ran through the other's pin
window. Run r22's final database had 9 such shapes (trunk figure
99.97%), on clk_stk_s2_29_net, u_vb0.clk0 and
clk_u_ob_read_gate_u_icg_s0_0_net; u_vb0.clk0 was drawn again in run r22
(section 1 of r22_route.rst), and clk_u_ob_read_gate_u_icg_s0_0_net is the
trunk that run r22 left shorted to VPWR.

The trunk groups exist to keep neighbouring pins' windows out of one
session; the session that draws trunks again gathered every such trunk
regardless. From commit a4e9bad the trunks drawn again are split into
groups by their windows in the same way, a session each.

3. Runs that take these up
==========================

Run r24 started the trunk stage of commit 2b4bd38 on run r22's trees and
was stopped in its first group when commit a4e9bad was ready. Run r25
takes run r22's trees (4_shift.odb) through the trunk stage of commit
a4e9bad and on to the views, in build folder /var/cache/stk-build-r25.
Run r26 (commit 989bc5a) builds the trees again and goes on the same way;
its tree changes are in runs/r26_route.rst.
