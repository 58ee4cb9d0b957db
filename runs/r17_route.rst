.. ============================================================================
.. r17_route.rst   run r17: routing with the channel mouths kept free
.. ============================================================================

==================================================
Run r17: routing with the channel mouths kept free
==================================================

1. Global routing
=================

Run r17 (flow of commit 5c996a0) placed the block with soft blockages at
the six channel mouths (runs/r16_route.rst, sections 6 and 7). Its trunk
stage is recorded there. Global routing in its two sessions gave, at
ss_100C_1v60 on the global routes:

=====================  =======  ===============================================
Stage                  Time     Result
=====================  =======  ===============================================
5_1_repair             593 s    worst slack -2.49 ns before the repair,
                                hold +0.02 ns; 222 buffers on 220 nets for
                                slew and capacitance, 89 for setup, 24 for
                                hold
5_1_grt                287 s    overflow 0; worst slack -0.76 ns (TNS -40.08
                                ns, stk_clk), ras_clk +0.103 ns, hold
                                +0.102 ns; 816, 28 and 5 antenna violations
                                at the start of the three rounds, 2,463
                                diodes and 26 jumpers; the antenna check's
                                wires removed from 97,611 nets
=====================  =======  ===============================================

The use of the layers, from 5_1_grt's log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            960480        280165           29.17%             0 /  0 /  0
    met2           1002252        229550           22.90%             0 /  0 /  0
    met3            772257         66613            8.63%             0 /  0 /  0
    met4            533831         20425            3.83%             0 /  0 /  0

2. Detailed routing
===================

With the mouths free, detailed routing (12 threads) converged in its 21
iterations and 59 minutes of elapsed time. The counts after each
iteration, against run r16's on the same flow without the blockages, are
given in the next table (elapsed minutes of run r17 in the last column):

=========  ==========  ==========  ==========
Iteration  Run r16     Run r17     r17 (min)
=========  ==========  ==========  ==========
0          72,399      64,740      9.3
1          39,921      34,277      10.1
2          32,737      27,279      8.6
3          9,815       3,773       6.5
4          5,977       1,425       2.5
5          5,230       885         1.6
6          4,791       753         2.5
8          4,217       665         1.7
10         2,492       341         1.9
12                     195         1.1
16                     69          1.4
18                     6           2.6
20                     5           0.1
=========  ==========  ==========  ==========

Run r16 was stopped in its twelfth iteration. The router's last lines::

    [INFO DRT-0199]   Number of violations = 5.
    Total wire length = 4279108 um.
    Total wire length on LAYER met4 = 138011 um.
    Total wire length on LAYER met5 = 32268 um.
    [INFO ANT-0002] Found 111 net violations.

Four of the five violations lie on trunk nets (met4 spacing on
clk_ras_s0_3_net at 3,001.7 x 586.3 um, two met5 spacing on
clk_stk_region_138_net at 2,026.5 x 699.5 um, a via4 cut spacing on
clk_stk_s2_15_net at 1,718.5 x 841.1 um), and one is a met1 short between
two signal nets at 732.5 x 1,007.2 um, beside the west column. The fix
stage reads that report and routes the nets it names again.

3. The antenna stage: trunks redrawn and left open
==================================================

The routing-layer check on the routed database found no data net above met4,
the first routed figure of the trunks-first flow (run r12: 45 nets with 199
wires or vias there), but a trunk figure below the trunk stage's::

    trunk length on met4/met5 at 2x width, um       77683.9
    trunk figure, %                                   95.73
    FAIL  trunk figure 95.73%, 1094 shapes off met4/met5 or under 2x width beyond 2.0 um of a pin
    signal nets above met4                                0

The trunk stage had left 79,034 um at double width on met4 and met5
(96.86%, 983 shapes off them), so detailed routing had redrawn trunk wire,
although the trunks carry no guides. The antenna stage then found 111 nets
over the ratio (none a trunk), placed 439 diodes and ran detailed routing
again. That routing fell to 32 violations after 15 iterations and stopped
in its post-processing::

    Error: clk_stk_region_51_net 4 pin not visited #guides = 40
    Error: checkConnectivity break, net clk_stk_s2_15_net
    [ERROR DRT-0206] checkConnectivity error.

Five trunks were left open (clk_stk_s2_15_net, clk_stk_s3_51_net,
clk_stk_region_117_net, clk_stk_region_80_net, clk_stk_region_51_net). The
antenna repair had given them guides, and the router rips up and redraws a
net that takes part in a violation along its guides, or without any. The
first of the five was one of the four trunks in detailed routing's last
violations.

The fix (commit dea2ceb, flow/trunk_wires.tcl): every path of every trunk
wire is written with wire type FIXED before each detailed routing after the
trunk stage (detailed routing, the antenna rounds, the ECO and the fix
rounds) and ROUTED again after it, and the stage fails if a wire so written
decodes to anything but its old steps. The router should leave FIXED paths
alone; run r18, which goes on from detailed routing with the fix, shows
whether it does.
