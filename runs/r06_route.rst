.. ============================================================================
.. r06_route.rst   second pass through routing, with the sign-off fixes
.. ============================================================================

=====================================================
Run r06: channels kept apart, sign-off fixes, GDS
=====================================================

1. What was run
===============

``make route`` from run r04's global placement (RTL of
commit 89666ba, ROTATORS = 1; the floorplan, global placement and scan stages
were unchanged and kept), with the flow of commits 2847701 to 87029b1:
the fixes called for by run r05's routing and by the first sign-off run
(runs/r05_signoff.rst). Eight threads, fourteen for detailed routing. The run
ends with detailed routing: the antenna stage, extraction, the ECO, the final
views and sign-off were not reached in this run.

2. Placement
============

Every net with pins in two gaps of one macro column now has its cells moved
out of the column before each legalisation (channels.tcl), and scan
stitching enters each gap from its mouth. The first try placed the moved
cells beside the column and legalised them with the rest; the legaliser put
cells of 114 such nets back into the nearest gap. The moved cells are now
legalised a second time with every cell of the columns locked and the gaps
blocked, and each round ends with none left:

::

    Macro crossings: 152 nets cleared, 298 cells moved out of the columns,
        0 nets left with cells in two gaps, 3 nets between macro pins in two gaps
    Macro crossings: 153 nets with cells in two gaps after legalisation,
        0 after clearing and legalising again

The second try sent every moved cell to the column's inner side. The east
column's read-data logic then sat 700 um from the drain's capture registers
in the east strip, and placed setup fell to -1.385 ns
(g_ob[3].u_ob.u_macro/dout1[2] through an o21ai_0 of 2.55 ns). A moved cell
now takes the side nearer the pins that it reaches outside the column.

The same stage buffers every input port, builds buffer trees on scan_en
(571 buffers in three levels) and test_mode, and repairs slew and
capacitance with 20% margins and with both held ports freed. The first
repair in this run used 52 probe cells (probec_p_8), which carry metal on
every layer, and the tree stage added 6 more, some on the stk_clk root;
the stages that repair now keep probe and lpflow cells out.

=============================  ==================  ==================
Figure                         r04 (r05's place)   r06
=============================  ==================  ==================
stk_clk setup WNS, TNS         -0.340, -0.759      -0.349, -0.805
ras_clk setup WNS              +2.245              +2.328
Hold WNS (stk_clk, ras_clk)    +0.170, +0.169      +0.170, +0.169
Nets with cells in two gaps    not counted         0
Placement stage                844 s               259 s
=============================  ==================  ==================

3. Clock trees
==============

Three tries on the same placement:

=====  ======================================  ======================================
Try    Change                                  Outcome
=====  ======================================  ======================================
1      test clock tap only                     stopped by a missing setting; 64 clock
                                               pins over 150 ps at the typical corner
                                               (own estimate, placement parasitics)
2      every register pin on a net that also   3,411 pins moved, since most leaf nets
       feeds a clock buffer moved to a leaf    carry a delay buffer; mean insertion
                                               delay 6.45 ns; stopped
3      only such pins over 0.20 ns move (44);  kept: setup +0.082 ns, hold +0.086 ns
       SRAM and gate tree clustered within
       200 um; clock wires over 400 um
       buffered (74 buffers in 40 nets)
=====  ======================================  ======================================

The test clock tap moved the multiplexer's test input from the end of a
chain of 15 delay buffers to the net clknet_1_0_0_stk_clk_port:

::

    Test clock tap: stk_clk registers at 4.732 ns, ras_clk tree below the
        multiplexer 1.964 ns, multiplexer 0.457 ns; target 2.310 ns;
        u_ras_clock_mux.u_mux/A1 moved from delaynet_15_stk_clk to
        clknet_1_0_0_stk_clk_port (arrival 2.313 ns)
    Test clock tap: 17 unloaded buffers removed from the old input

By the own estimate at the typical corner (placement parasitics), 34 register
clock pins stay over 150 ps, at up to 0.194 ns, all on one leaf net
(clknet_leaf_68_stk_clk_port_regs, 26 loads over 220 x 240 um).

4. Global routing
=================

=====  ==========================================  ==========  ==================================
Try    Settings                                    Overflow    Outcome
=====  ==========================================  ==========  ==================================
1      first placement, antenna repair after       1,194       873 antenna faults, 475 jumpers,
       global routing (5 rounds)                               1,913 diodes; the incremental
                                                               reroute of 2,250 nets had not ended
                                                               after 10 min; stopped
2      tree try 3, no antenna repair here          1,290       kept until the probe cells were
                                                               found
3      as 2, probe cells out                       829         kept (224 s)
=====  ==========================================  ==========  ==================================

The overflow is no longer over the macros. It lies in the gcells that
straddle the SRAMs' faces (for example 2,615 to 2,622 um, 1,007.4 to
1,014.3 um, at the top of g_ob[2]), where the router counts vertical
capacity 0 or 1 for the pins that leave the face. The probe cells had
added 383 of met4 overflow. Setup at global-route parasitics reads
-1.272 ns (TNS -137.9), on u_join_cap's rotator; in run r05 the same
estimate was 1.2 ns worse than the extracted figure.

5. Detailed routing
===================

The first detailed route (20 iterations, 75 min on fourteen threads)
converged where run r05's had stalled near 300:

::

    iteration   0      1      2      3     4     5    6    7    8    9
    violations  52388  26997  25003  3713  1558  812  663  547  382  332
    iteration   10     11     12     13    14    15   16   17   18   19
    violations  213    127    126    102   71    68   68   252  49   24

=====================  =====  =====  =====
Violation              met1   met4   met5
=====================  =====  =====  =====
Short                  16     2      2
Metal spacing          3      0      1
=====================  =====  =====  =====

Sixteen of the met1 markers lie at the north-east corner of u_ab1 (731 to
741 um, 1,007 to 1,011 um); the met4 and met5 markers lie at the faces of
g_ob[0] and g_ob[2]. None is a short with a macro. Wire length is
4,077 mm (met1 1,826, met2 1,567, met3 466, met4 189, met5 29) with 775,851
vias.

The same stage then ran the antenna repair: check_antennas found 429 nets
over the ratio, repair_antennas put in 2,288 diodes, and the router, run
again on the whole design, went from 18,631 violations to 2,327 in nine
iterations, at three to ten minutes each (CI ran beside it at low priority
for part of that time). It was stopped, and the routing of the first pass was lost with it,
since the stage saved its database only at the end. Detailed routing now
saves its own database and antenna repair is the stage 5_2_antenna.

The stage was started again on the same global routing at 08:27 (UTC). A
copy of it, left running by a make that had been stopped, shared the machine
with it for the first 40 minutes and was then ended; the rerun followed the
first pass iteration by iteration (52,388, 26,997, 25,003, 3,713, ... 547
violations after iteration 7). It ended
at 09:56 with the same 24 violations after 20 iterations (5,369 s), and its
database is kept. Antenna repair was not started again in this run.

The routed database, before antenna repair and the ECO, was extracted at
each corner with the kit's rules (flow/extract.tcl) and timed with the
functional constraints (flow/final_report.tcl), by hand outside the stages:

=============================  ==========================================
Figure                         Routed, extracted (kit rules)
=============================  ==========================================
stk_clk setup WNS, TNS         -0.831, -5.208 (ss_100C_1v60)
stk_clk hold WNS, TNS          -0.199, -0.453 (ff_n40C_1v95)
ras_clk setup, hold WNS        +1.827, +0.144
Worst setup path               u_async_fifo.u_ras_reset_sync.stage2 to
                               u_packer.space
Drivers without parasitics     1,132, and 24 in part (not yet explained)
=============================  ==========================================

The own routing-layer check on the same database:

::

    trunk nets                                          188
    trunk figure, %                                   47.00
    FAIL  trunk figure 47.00%, 3671 shapes off met4/met5 or under 2x width beyond 2.0 um of a pin
    FAIL  32 signal nets have 117 wires or vias above met4

The picture r06_route.png shows the routed database.

6. Extraction and ECO
=====================

Not reached in this run. The extraction stage now runs once for each corner
with the kit's maximum and minimum OpenRCX rules and via resistances, as
sign-off does; the ECO reads both SPEFs, repairs slew and capacitance as well
as hold and setup, and reroutes the touched nets.

7. Final views
==============

Not reached in this run. The final stage no longer extracts in its own
session: on run r05's routed database, report_parasitic_annotation after such
an extraction found all 116,248 drivers unannotated, which explains the
2.15 ns by which run r05's in-session reading beat its SPEF. Timing of the
final database now comes from the stages 6_spef and 6_report.

8. Sign-off
===========

Not reached in this run (see runs/r05_signoff.rst for the only whole
sign-off run, on run r05's layout).
