.. ============================================================================
.. r05_route.rst   first pass through clock trees and routing
.. ============================================================================

==================================================
Run r05: clock trees, routing and the first GDS
==================================================

1. What was run
===============

``make gds`` on run r04's placed database (RTL of commit 89666ba), with the
stages added in commits 2c0e2ca to 575e8c6: clock trees with the trunk rule,
post-tree repair, global routing, detailed routing, the ECO stage, filler
cells and GDS. Eight threads, fourteen for detailed routing. Several stages
were stopped and run again; each attempt is listed below with the reason.

2. Clock trees
==============

The first tree, built on a quick trial placement, put the stk_clk port on a
0.18 pF wire to the root buffer, and the pin's slew was 1.34 ns against the
0.35 ns limit. Each clock port now drives one clkbuf_16 beside its pin. The
tree stage also runs repair_design with scan_en free, because placement had
held scan_en at 0 and left its 8,601-pin net unbuffered (957 buffers were
added in 50 nets).

The first post-tree repair allowed hold fixes to break setup. It put a
dlygate4sd3 (1.45 ns) on in_data[24] and left in_ready_q 0.27 ns short; with
hold repair kept within setup, the stage ends as listed below (placement
parasitics, propagated clocks).

=============================  ==================
Figure                         4_cts
=============================  ==================
stk_clk setup WNS, TNS         +0.073, 0
ras_clk setup WNS              +1.888
Hold WNS (stk_clk, ras_clk)    +0.100, +0.178
Hold buffers                   42
Clock nets                     128 trunk, 798 leaf
stk_clk insertion delay        3.03 to 4.33 ns, mean 3.91 (8,411 sinks)
ras_clk insertion delay        2.40 to 2.52 ns, mean 2.43 (187 sinks)
Utilization                    50.8%
=============================  ==================

3. Global routing
=================

Global routing took five attempts on the same clock-tree database.

=======  ============================================  ==========  ==================================
Try      Settings                                      Overflow    Outcome
=======  ============================================  ==========  ==================================
1        scan_en unbuffered (8,601 pins)               n/a         stopped: the net reached routing
                                                                   unbuffered, placement had held
                                                                   scan_en at 0 in repair_design
2        100 congestion iterations, adjustments        n/a         stopped after 10 min in the extra
         0.45/0.35/0.15/0.15/0.10                                  iterations (about 30 s each)
3        5 iterations, allow congestion                1,513       antenna repair (842 faults, 2,502
                                                                   diodes) rerouted 2,703 nets for
                                                                   over 30 min; stopped
4        adjustments 0.25/0.20/0.10/0.10/0, trunk      544         antenna reroute (1,687 diodes) did
         rule off during antenna repair                            not end in 10 min; stopped
5        as 4, no antenna repair                       544         4.5 min; kept
=======  ============================================  ==========  ==================================

The router prints ``Disabled NDR (to reduce congestion)`` for one trunk net at
a time and runs its congestion iterations again after each (14 nets in try 3,
9 in try 5). Most of the overflow left is single nets with capacity 0 over the
west SRAMs: repair buffers in two different channels (for example
place26537 at y = 1,507 um and _151979_ at y = 1,074 um) joined across a macro.

4. Detailed routing
===================

The first detailed route ran with up to 64 iterations. Its violations fell
from 50,180 to 322 in ten iterations and then stayed between 285 and 312 for
eleven more, at two to four minutes each, so it was stopped. The second run
stops at iteration 12 (71 minutes on fourteen threads, 6.6 GB) and leaves 307
violations, listed below.

=====================  =====  =====  =====  =====  =====
Violation              met1   met2   met3   met4   met5
=====================  =====  =====  =====  =====  =====
Short                  8      65     129    50     0
Metal spacing          10     0      0      0      45
=====================  =====  =====  =====  =====  =====

Of the 307 markers, 159 are shorts with the SRAM u_ab1 and 81 with g_ob[3].
They belong to nets that join cells in the channels on both sides of one
macro, for example ``_025109_``, driven by _101988_ at y = 525 um (channel
below u_ab1) and read by _151997_ at y = 1,012 um (channel above it). Global
routing had already marked those nets with overflow at capacity 0, and the
detailed router ran them across the macro. The 45 met5 spacing markers are
against the VPWR straps. The picture (r05_route.png) shows the wires crossing
u_ab1 and g_ob[3].

::

    violation type: Short
        srcs: net:_025109_ inst:u_ab1.u_macro
        bbox = (385.1800, 681.5150) - (385.3200, 688.6850) on Layer met2
    [INFO ANT-0002] Found 405 net violations.
    [INFO ANT-0001] Found 421 pin violations.

With antenna repair off, check_antennas finds 405 nets over the ratio.

5. Cause and next fix
=====================

The channels between the west and east SRAMs take logic from both sides of a
macro, and the soft channel blockages do not keep repair buffers and port
logic out of them. The next placement needs hard blockages in the channels
outside the banks' port-register rows, or a region per channel for the
logic that belongs to it, so that no net has to cross an SRAM. With that
overflow gone, the antenna repair (diodes and the incremental reroute) can be
switched on again.

The global-route estimate misses setup by 1.32 ns (TNS -172.7) on paths
from u_dash_walker.out_read to the generator's first stage. The ECO stage
repairs on the extracted database; a path that it cannot close needs a
register between the walker's output select and the generator's s1 inputs.

6. ECO stage
============

The first ECO stage read the routed database, extracted it with OpenRCX and
measured setup WNS +2.042 ns and hold WNS -0.038 ns (178 endpoints, flow
constraints with scan_en free). Hold repair added one buffer and marked 14
nets for rerouting, and detailed routing then stopped:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 1060.46)
        end=(34.5, 1061.82), layer met3 on net in_ready
    Error: eco.tcl, 106 DRT-1010

The 59 wires named are on nets that the ECO did not touch. The likely cause
is the extraction in the same session, which rewrites the router's patches
(not proven). Extraction now runs in a stage of its own (5_2_spef) that saves
only the SPEF, and the ECO reads it. With that SPEF the same database reads
setup WNS -0.110 ns (13 endpoints, u_join_cap.s1_xy_high and look_cos) and
hold WNS +0.014 ns. The ECO's setup repair resized 7 cells to +0.001 ns by
its own estimate and marked 22 nets for rerouting. The two extractions
disagree by 2.15 ns on setup; the cause was not found.

7. Final views and own checks
=============================

The ECO's reroute ended with 285 router violations. The final stage placed
350,272 filler and decap cells, and its in-session extraction reads stk_clk
setup WNS +2.042 ns and hold WNS -0.038 ns (TNS -0.176), ras_clk +3.806 and
+0.039, the same figures as the first ECO attempt's in-session extraction and
unlike the separate SPEF's. The first GDS stage wrote no file and still
exited 0, because the streaming script quits quietly when its layer_map
variable is missing; the stage now passes it and tests the output. The GDS
is 145 MB.

The own routing-layer check on the final database reads:

::

    trunk nets                                          142
    trunk length on met4/met5 at 2x width, um       45091.5
    trunk length elsewhere, um                      17403.4
    trunk figure, %                                   72.15
    FAIL  15 signal nets have 228 wires or vias above met4

8. Not checked
==============

The whole sign-off run (``make signoff``) was not run on this database, so
there is no sign-off timing, DRC, LVS, power or IR figure. The scan, reset
and clock-tree checks were run on the scan and clock-tree databases, not on
the routed one.
