.. ============================================================================
.. r20_route.rst   run r20: trunk obstructions, SRAM input buffers, repeaters
.. ============================================================================

=======================================================================
Run r20: routing round obstructed trunks, with buffered SRAM inputs
=======================================================================

Run r20 goes on from run r17's trunk stage database (the trees and trunks
of runs r17 and r18) with the flow of commits 4d9662f to 14c2ecc, in the
build folder of runs r17 and r18, with route_thread_count 12 and
thread_count 8 as the settings give. Against run r18 it changes:

- while the trunk wires are held FIXED through each detailed routing after
  the trunk stage, each of their met4 and met5 shapes is also an
  obstruction at the size drawn (commit 4d9662f; 7,970 obstructions over
  637 trunks), since the router reads the fixed wires at the default width
  (run r18: 61 signal-to-trunk spacing misses in sign-off);
- before the repair on the global routes, a buf_4 beside every SRAM input
  whose driver is more than 20 um away, and repeaters on wires over 500 um
  (commits 550e313 and 3d75fda);
- in the ECO, a clkbuf_8 halfway to clock pins over 0.30 ns on a leaf net
  (commit bfe3563);
- a third fix round (5_6_fix, commit 14c2ecc), added when the second left
  setup at -0.047 ns on the final extraction.

Slack is the flow's reading at ss_100C_1v60 (setup, with the derates) and
ff_n40C_1v95 (hold).

1. Repair and global routing
============================

The repair session (5_1_repair, 868 s) put buffers at 298 of the 460 SRAM
data, address and control inputs. repair_design then found 714 slew, 38
capacitance and 484 wire length misses, resized 624 cells and put in 798
buffers on 605 nets (run r18: 759 slew, 38 capacitance, 222 buffers). The
kit's resizer warned that wires under 3,160 um lengthen wire delay
(RSZ-0065); the repeaters are there for slew and the antenna ratio. Setup
went from -2.492 ns to -0.892 ns in the timing repair (run r18: -0.732),
and 18 hold buffers brought hold to +0.102 ns.

The final global routing (5_1_grt, 270 s) ended without overflow. Its
antenna repair found 786 nets over the ratio, put in 1,415 diodes and
left none after a second pass (run r18: 816 nets, 2,463 diodes in three
passes, 3 left). Setup on the global routes read -0.909 ns (TNS -60.77
ns; run r18 -0.76 ns, -40.08 ns), hold +0.102 ns.

2. Detailed routing
===================

With the trunk obstructions in place, detailed routing (5_2_route,
3,186 s, against 4,044 s for run r18) counted 62,178, 33,194, 26,521,
3,392, 1,110, 778, 520, 378, 270, 254, 75, 24, 20 and 20 violations after
iterations 0 to 13, and none after iteration 14 (run r18: 0 after
iteration 20). check_antennas then found 80 nets over the ratio (run r18:
113).

The antenna stage (5_2_antenna, 3,231 s) took them to 8, 5 and 3 nets in
three rounds of diodes and rerouting (268, 16 and 8 diodes; run r18: 10
nets left, all SRAM data inputs). The three left are standard-cell inputs
(place28976/A, _159265_/A2 and a scan input of
u_packer.head_word[122]); no SRAM input is among them. Each round's router
ended with one short that it could not mend, on met1 at (1,523.7, 603.0)
between _017621_ and net25600, where net25600 crosses the nand3_2
_189754_ over its B pin, the pin of _017621_.

3. ECO
======

The ECO (5_3_eco, 1,382 s) read setup -0.471 ns and hold +0.025 ns on the
antenna stage's extraction, with 67 slew or capacitance misses. The clock
leaf check read u_vb_gate, u_ab_gate and u_ww_cfg_gate's clock inputs at
0.417 to 0.421 ns on clk_stk_s1_4_net and u_dk_cfg_gate's at 0.321 ns on
clk_stk_s1_0_net, and put a clkbuf_8 halfway between each net's driver
and those pins. Sizing took 36 drivers up. The timing repair resized 62
cells and put in one buffer, and ended at -0.114 ns in its reading, on
u_join_cap.s1_xy_low[24]. Its router rerouted 248 nets and counted 720,
151, 114 and 20 violations, then the one short of section 2 through its
last iteration.

4. Fix rounds
=============

The first fix round (5_4_fix, 1,040 s) read setup -0.871 ns and hold
-0.052 ns on the ECO's extraction. It put in 11 diodes, resized 18
drivers, buffered one driver and one SRAM output, which took setup to
-0.230 ns, and its repair resized 48 cells for setup (-0.119 ns in its
reading) and put in 80 hold cells (+0.100 ns). The two nets of the short
lost their wires, and its router rerouted 371 nets and ended clean
(1,036 violations after the first iteration).

The second round (5_5_fix, 346 s) read -0.134 ns, put in 8 diodes and
resized one driver, and its repair resized 21 cells (+0.058 ns in its
reading); its router rerouted 69 nets and ended clean. The final
extraction of that database read setup -0.047 ns on one endpoint,
u_join_cap.s1_xy_low[24], whose path runs 11.5 ns through the first
multiply stage of the join unit from a clock that arrives 0.52 ns later
at its launching flop (3.372 ns) than at its capturing one (2.856 ns).
A third round was added (5_6_fix, 384 s): it read -0.047 ns, sized one
driver (+0.044 ns) and repaired to +0.082 ns in its reading; its router
rerouted 29 nets and ended clean.

5. Final database
=================

The flow's reading of the final extraction::

    stk_clk    setup wns     0.08  tns      0.000  endpoints  18139  hold wns 0.1  tns 0.000
    ras_clk    setup wns    0.152  tns      0.000  endpoints    657  hold wns 0.128  tns 0.000
    utilization 51.8 % (cells, taps and macros over the core)
    instances 524857

The routing layer check (scripts/check_routing_layers.tcl) on the second
fix round's final database, before the third round, read no signal net
above met4 and a trunk figure of 95.70% (1,053 shapes off met4 and met5
or under double width beyond 2 um of a pin), against run r18's 96.86%
(983 shapes), though every trunk wire equals run r18's (637 nets, the
same length on each layer). The check counts every clock net whose loads
include no register, latch or SRAM clock pin or clock gate as a trunk; the
ECO's buffers took the three gates off clk_stk_s1_4_net and the fourth off
clk_stk_s1_0_net, which then count as trunks routed as signals. Those
upper-level nets, which the tree stage did not give the trunk rule because
they fed a gate, are the cause: the specification's trunks run from the
root to the last buffer level above the flops, and a gate stands above its
flops.
