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

6. Sign-off (run r20s)
======================

``make signoff SIGNOFF_FLAGS="-j 3"`` on the final database, with the views
of the same database committed first (commit 01a85fa), read::

    SIGNOFF FAIL stk (not signed off): 24 passed; failed: routing, drc, slack, clocks, electrical, record; open: antenna; not applicable: frozen, levels, faults

===========  ========  ========================================================
Check        Verdict   Items
===========  ========  ========================================================
routing      FAIL      5 of 6: 2 met5 spacing markers between the trunks
                       clk_stk_region_117_net and clk_stk_s2_31_net at
                       (1,732.8, 1,578.0) and (1,738.8, 1,578.0), from the
                       trunk stage (run r18 had the same two); none between a
                       trunk and a signal (run r18: 61)
drc          FAIL      3 of 4: m5.2 (met5 spacing 1.6 um), the same two places
slack        FAIL      47 of 48: output_setup in shift mode at ss_100C_1v60,
                       -0.232 ns from scan_en to scan_out[7] (2 of 138
                       endpoints); functional mode and hold pass at every
                       corner (worst hold +0.054 ns)
clocks       FAIL      10 of 13: port-register skew of stk_clk 0.646 ns at
                       ss_100C_1v60 against 0.5 (u_window_writer.half_width[7]
                       at 3.905 ns, mean 3.259); clock slew at tt_025C_1v80
                       153.5 ps against 150 at 38 of 8,773 pins, both modes
electrical   FAIL      17 of 19: u_ras_clock_mux.u_mux/S at 0.7997 ns against
                       0.75 at ss_100C_1v60, both modes (run r18: 51 pins,
                       worst 2.028 ns, and one flop over its capacitance)
antenna      OPEN      1 net: net28977 on met1 at place28976/A (buf_2),
                       502.81 against 400 (run r18: 2 nets)
record       FAIL      11 of 19: runs/signoff.csv holds run r12s's figures
lvs          PASS      10 of 10
power, ir    PASS      138.25 mW, static drop 0.67% (12.0 mV), estimates
===========  ========  ========================================================

The rest pass: lock, rebuilt (the 9 committed views), design, size
(102,449 logic cells of the 210,000 planned), structure, bench, coverage,
crossings, equiv, grid, placement, parasitics, corners, macros,
constrained, exceptions, sdc, rtl, gatesim, mutants and goals. The whole
run took 3,430 s with three cores.

Readings of each miss:

- The met5 pair is the one that the trunk spacing check of the drawn shapes
  finds in run r18's trunk stage (runs/r18_route.rst, section 7); this run
  reused that stage. Run r21 (branch grouped-trunks-2) draws such pairs
  again in the trunk stage.
- The shift-mode path runs from scan_en through 14 buffers, two of them
  repeaters of the 500 um wire length repair, to the scan-out gate of
  chain 7 and through ten more buffers to scan_out[7], 8.73 ns against a
  budget of 8.5 ns (50 ns less 40% input and 40% output delay and 1.5 ns
  of uncertainty). From commit f898dae the repair puts repeaters on wires
  over 1,500 um only.
- The port skew and the typical-corner clock slew come from the ECO's
  clock buffers (section 3): the three gates on clk_stk_s1_4_net, one of
  them u_ww_cfg_gate, which clocks u_window_writer's port registers, now
  see one clkbuf_8 more, and the flops behind u_dk_cfg_gate reach 153.5 ps
  at the typical corner. Run r18, without those buffers, passed all 13
  items. The tree stage's change in run r21 (a net that reaches a gate is a
  trunk, with the trunk rule) takes the cause away, and the ECO then leaves
  those pins alone.
- The multiplexer's select net is driven by wire36443, a buf_16 1,850 um
  away, which the fix rounds left as the strongest size. From commit
  f898dae such a net gets a buffer halfway to its loads over the limit (a
  trial on the second round's database placed it at (2,524.2, 480.4)).
- place28976/A sees 100.93 um2-ratio of met1 area and 502.81 of side area
  on met1 alone; the diodes of the fix rounds reach it through met2 only,
  as with run r12s's ab0_rdata[21]. From commit 1e9b478 the fix stage
  sizes up a cell whose input is over the ratio (buf_2 to buf_4 here, in a
  trial).

The own checks beside it: scan shift (8 chains) PASS, reset X PASS, clock
tree PASS in both modes at both corners (every clock network pin at most
0.35 ns; stk_clk insertion 3.007 to 4.060 ns and skew 1.053 ns at
ss_100C_1v60, against run r18's 3.010 to 3.754 ns and 0.745 ns, since the
ECO's buffers made the gated branches later; ras_clk 3.212 to 3.542 ns,
0.330 ns), floorplan PASS, routing layers FAIL (trunk figure 95.70%,
section 5; no signal net above met4), and the context check FAIL: the
reset pins' setup slack in the parent reads 0.109 to 0.502 ns above the
flat timing's, whose worst path from stk_rst_n ends at the test-mode
bypass multiplexer's input, an endpoint without a clock that the model
cannot hold, and in_data[1]'s hold at ss_100C_1v60 differs by 21 ps
against 20.

7. Run r21: grouped trunks on the current flow
==============================================

Run r21 runs branch grouped-trunks-2 (commit dfe3523: the grouped trunk
stage of branch grouped-trunks merged with this flow, with the trunk
spacing check on the drawn shapes and at most 30 trunk sessions) from run
r17's placement, in its own build folder, with the same thread settings.
Its tree stage gives the trunk rule to a net that reaches a clock gate's
CLK pin (commit 0a47097, and scripts/check_routing_layers.tcl counts such
nets as trunks), since the specification's trunks run from the root to
the last buffer level above the flops: 642 trunk nets and 839 leaf nets
(run r17: 637 trunks). The seven gates joined their nets 35 to 394 um from
the nets' nearer ends (u_vb_gate 390 um, u_ab_gate 394 um).

The trunk stage (2,277 s) routed seven groups of 249, 176, 127, 62, 19, 7
and 2 trunks, each with the earlier groups fixed under obstructions of
their drawn shapes. The check of the drawn shapes found one pair after the
third group (clk_stk_s3_108_net drawn again after the last group) and a
second after the seventh (u_vb0.clk0); run r19's stage, whose later groups
read the earlier ones at the default width, ended with 34. The round left
two antenna nets and three gate pins within 30% of a ratio, so a second
round started from the tree stage's database with 145 diodes and routed
every group again; it ended with one router violation besides five against
the stage's own blockages, no antenna net, and one pair too close on met5,
clk_u_ab_gate_u_icg_s0_0_net and u_vb0.clk0 at (729.8 to 731.2, 1,041.4 to
1,042.8), beside the two gates 8 um apart: drawing u_vb0.clk0 again, with
the other held, left it (FLW-0063).

Its repair session (612 s) buffered 298 SRAM inputs; with repeaters from
1,500 um (commit f898dae) the resizer found 52 long wires and put in 173
buffers on 192 nets (run r20: 484 and 798), and the timing repair ended at
-0.774 ns. Its global routing (220 s) ended without overflow, at setup
-0.772 ns (TNS -41.05 ns) and hold +0.112 ns; its antenna repair found 855
nets, put in 2,239 diodes over three passes and left 4. Its detailed
routing started, was held while the CI run of this record's commit ran,
and stops at this landing; the next run goes on from its global routing.
