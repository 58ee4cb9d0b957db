.. ============================================================================
.. r05_route.rst   first pass through clock trees and routing
.. ============================================================================

==================================================
Run r05: clock trees, routing and the first GDS
==================================================

1. What was run
===============

``make gds`` on run r04's placed database (RTL of commit 89666ba), with the
stages added in commits 2c0e2ca to 7cc10d9: clock trees with the trunk rule,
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

DRT_TEXT
