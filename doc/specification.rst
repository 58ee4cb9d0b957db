.. ============================================================================
.. specification.rst   Mayweed-STK block datasheet
.. ============================================================================

=============================
Mayweed-STK block datasheet
=============================

1. Design
=========

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator and writes the triangle strips of
their stroked outline to the rasterizer. The block is closed flat on sky130 HD
cells (sky130_fd_sc_hd of the sky130A PDK) at 80 MHz, for automotive grade. It
contains about 36,000 standard cells and eight sky130_sram_2kbyte_1rw1r_32x512_8
macros (512 words of 32 bits, one read-write and one read port, 683.1 x 416.54
um each).

The level, the top module and the sign-off configuration are all named
``stk``. The sizing parameter ``ROTATORS`` (1 to 3, planned 2, set to 1 after
the first synthesis) sets the number of arc rotators in the join and cap
generator. A third rotator adds no throughput, because a four-vertex word
holds at most two arc points with their centres.

The ports, beat formats, registers, output words and resets are specified in
the "Mayweed-STK interface specification". Every arithmetic result and the
strip vertex order are specified in the "Mayweed-STK datapath specification".

2. Units and pipeline
=====================

The data flows through five units in stream order. Every unit boundary is a
valid/ready stream with a skid register. The units and their memories are
listed below.

======================  ==================  ==========  ==================================================
Unit                    Module              Memories    Function
======================  ==================  ==========  ==================================================
Window writer           stk_window_writer   VB0, VB1    decodes beats, holds the pending configuration,
                                                        writes subpath vertices to the ping-pong vertex
                                                        banks, forms segments, drops zero-length ones
Direction unit          stk_direction       AB0         squared length, even normalization shift, rsqrt
                                                        seed table and one Newton step, unit normal and
                                                        length
Dash walker             stk_dash_walker     AB1         walks the dash pattern, splits segments at dash
                                                        boundaries, drops gaps
Join and cap generator  stk_join_cap,                   turn classification, miter (bevel past the
                        stk_rotator                     limit), bevel and round joins, butt, square and
                                                        round caps, read-back of each subpath's start
Output packer           stk_packer          OB0 to OB3  packs vertices into 128-bit words, writes the
                                                        512-word output ring
Drain and FIFO          stk_drain,                      reads the ring and passes words through an
                        stk_async_fifo                  eight-entry asynchronous FIFO to ras_clk
======================  ==================  ==========  ==================================================

The SRAMs, clock gates, synchronizers and the test clock multiplexer sit
behind their own wrappers (stk_sram_512x32, stk_clock_gate, stk_sync,
stk_reset_sync and stk_clock_mux).

2.1 Memories
------------

The use of each bank is given below. The vertex and attribute banks use port 0
alone, with port 1 tied inactive.

=========  ============  =================================  ========================================
Bank       Port 0        Port 1                             Word
=========  ============  =================================  ========================================
VB0, VB1   write, read   unused                             {y, x} of vertex i of an even or odd
                                                            subpath
AB0        write, read   unused                             {ny, nx} of segment {parity, index}
AB1        write, read   unused                             {drawn at start, 0, length}
OB0..OB3   write         read by the drain                  vertex j of each 128-bit output word
=========  ============  =================================  ========================================

Every read lands in a capture flop with no logic in front of it, because the
macros give read data after the falling edge.

3. Performance
==============

3.1 Latency
-----------

The latency target is 24 cycles from the acceptance of the beat that completes
segment i+1 to the output bank write of the word holding the first vertex of
join i. The planned stages are listed below.

======  ==============================================================
Cycle   Stage
======  ==============================================================
0       beat accepted into the input register
1       window writer: segment formed, dx and dy, vertex bank write
2, 3    dx^2 + dy^2 in one carry-save tree
4       leading-zero count and even shift, mantissa in [1, 4)
5       seed table gives y0 and y0^3
6, 7    y1 = 1.5 y0 - 0.5 m y0^3
8, 9    normal (-dy, dx) y1 and length m y1
10      normal in S1.14, attribute bank write
11      dash walker, no split
12, 13  dot and cross of adjacent normals, cross c of the segment
        directions and w n_i in parallel
14      turn classified against the miter threshold, seed r0 for a
        (bisector) or c (edges)
15, 16  e = a r0 or c r0, and q0 = r0 or (g / c) r0
17, 18  q = q0 (2 - e)
19, 20  tip offset q w (n_i + n_i+1) or q d along the first segment
21      tip = Q + offset or Q + s o + offset, saturated
22      packer places the tip
23      output bank write
======  ==============================================================

The plan keeps one cycle of margin. The miter threshold 2 / limit^2 is computed
when the miter limit is applied, off this path.

3.2 Throughput
--------------

The window writer issues at most one segment every two cycles, and it holds
beats back while the output ring is nearly full or an earlier subpath's
round caps are still being drawn, so the latency above holds at full input
rate. A segment body is four vertices and a miter join adds one, so segments
with miter or bevel joins write at most 0.625 words per stk_clk cycle, or 50
Mwords/s against the 74.25 Mwords/s that the rasterizer port can take. Joins
drawn as fans, and round arcs with two or three rotators, can write faster
than the port takes, and the output ring absorbs such runs as given in the
"Mayweed-STK interface specification", section 6 (Throughput and latency).
The eight-entry FIFO covers the synchronizer round trip at full ras_clk rate.

A round join or cap adds the cycles given in that section, with no start-up,
because the rotators run as a pipeline beside the miter path. Each dash
boundary adds one cycle.

3.3 Timing
----------

The clocks and their constraints are listed below. Uncertainty is 3% of the
period for setup and 50 ps for hold.

======  ==========  ===========  =========  ===================
Mode    Clock       Source port  Period     Setup uncertainty
======  ==========  ===========  =========  ===================
func    stk_clk     stk_clk      12.5 ns    0.375 ns
func    ras_clk     ras_clk      13.468 ns  0.404 ns
shift   test clock  stk_clk      50 ns      1.5 ns
======  ==========  ===========  =========  ===================

In shift mode test_mode is 1, and the ras_clk domain takes stk_clk through the
test clock multiplexer. scan_en is left free in that mode, so the capture
paths between the two clock trees are timed for hold as well as the shift
paths. The derate script adds the aging figures to the 5% OCV: late 1.11 on
every cell, early 0.92 on data cells and 0.95 on clock cells, and a further
10% on the typical-only SRAM views.

The macros give read data about 0.38 to 0.53 ns after the falling edge in their
typical view. The read window is therefore 6.25 ns, less the derated read
delay (about 0.64 ns), the setup uncertainty (0.375 ns), the capture flop's
setup (about 0.47 ns) and the derate on the gated bank clock (about 0.16 ns),
which leaves about 4.6 ns. The budget is 4.5 ns. Every slack on a macro path
rests on the typical-only view and is an estimate.

4. Area and outline
===================

The planned area is about 0.40 mm2 of standard cells (5,500 scan flops at 26
um2 and 30,500 other cells at 8 um2) and 2.276 mm2 of macros (8 x 284,538
um2). At 48% utilization the core is about 5.58 mm2, or 2890 x 1930 um at 3:2,
and the die adds a 30 um margin on every side.

The first synthesis (run r01) corrected these figures. With ROTATORS = 1, the
value nearest the planned cell count, the netlist holds 95,024 cells and about
8,300 flops, and the outline sized from it at 48% is listed below. The outline
is fixed at RTL freeze.

============================  ==============================
Figure                        Value (run r02)
============================  ==============================
Standard cells                95,024 (plan about 36,000)
Core                          3011.16 x 2007.36 um, 6.044 mm2
Die                           3071.88 x 2072.64 um
Utilization after placement   51.0% (cells, taps and macros)
============================  ==============================

The block's size is therefore about 105,000 cells, not the specification's
estimate of 36,000, and the sign-off limits plan that size. The rotator
count is at its minimum of one, and no function is cut or padded. Most of
the cells are in the join and cap generator, whose sixteen or so 16x16
multipliers (each split by a register, section 3.3) and the pipeline
registers that carry whole join records through its stages make up more
than half of the block, and in the direction unit's Newton chain. The
synthesis of run r15 (RTL of commit 79c19f5) gives the counts below, by
unit, counted before the design is flattened and optimized as a whole, so
they add up to 118,936; the flat netlist holds 107,008 cells, 8,772 of
them flops.

=====================  =================  ==========
Unit                   Module             Cells
=====================  =================  ==========
Join and cap           stk_join_cap       61,273
Direction              stk_direction      22,638
Dash walker            stk_dash_walker    13,130
Asynchronous FIFO      stk_async_fifo     7,927
Packer                 stk_packer         5,051
Window writer          stk_window_writer  4,832
SRAM wrappers (8)      stk_sram_512x32    2,232
Drain                  stk_drain          1,697
Top, gates, resets     (others)           156
=====================  =================  ==========

Area recovery (area mapping off the critical paths, the FIFO's 7,900
cells) is left to a later release.

The measured join latency is 22 cycles in the sustained workload, one cycle
less than the plan's stage chart, because the packer writes a word in the
cycle after it takes the record.

5. Floorplan
============

The floorplan follows the data flow from west to east. Between each macro and
the core edge lies a band of at least seven rows (19 um) that holds the cells
driving or reading the pins on that face. Every macro keeps its met4 supply
stripes vertical (R0, MX, MY or R180 only), so that the met5 straps cross them.
The regions are listed below.

===================  ==============================================================
Region               Contents
===================  ==============================================================
West column          VB0 (top, MY), AB0 (R180), AB1 (MY), VB1 (bottom, R180), about
                     75 um apart, one band in from the core's west edge
Gap AB0 to AB1       the in_* bus from the west edge to the window writer
Centre               window writer, direction unit, dash walker, join and cap
                     generator with the rotators, packer beside the east column
East column          OB0 (top, R0), OB1 (MX), OB2 (R0), OB3 (bottom, MX)
East strip (136 um)  drain capture registers, FIFO, ras_clk side, out_* pins
South edge           stk_clk, stk_rst_n and scan pins under the centre, ras_clk and
                     ras_rst_n under the east strip
===================  ==============================================================

The channels between macros carry routing and the banks' own port registers,
with soft placement blockages against other logic. Signals route on met1 to
met4, clock trunks on met4 and met5 at twice minimum width, and the power grid
uses met4 and met5.

6. Clocks, test and power
=========================

6.1 Clocks and test
-------------------

Clock gates (sky130_fd_sc_hd__sdlclkp with its test enable on scan_en) sit on
the configuration registers of the window writer, the dash walker and the join
and cap generator, and on each bank group's clock (vertex banks, attribute
banks, output write port, output read port). Every flop is a scan flop, in
eight chains balanced within 5%, stitched by placement. No chain ends on a
synchronizer's first stage. test_mode bypasses the reset synchronizers and
selects stk_clk for the ras_clk domain.

6.2 Power and IR drop
---------------------

The grid uses met1 followpin rails, met4 vertical straps and met5 horizontal
straps, with met5 crossing every macro's met4 stripes. The supplies enter at
both ends of every met5 strap, on the west and east edges. The met5 straps
keep the pitch of 108.8 um (VPWR and VGND alternate every 54.4 um), and
their offset is chosen from the placed SRAMs, so that no strap runs just
outside an SRAM's top or bottom face, where the routers need room for vias
from met5 down to met4 (section 7.2): in run r11's grid the offset is
33.3 um from the core's lower edge, and the nearest strap edge stands
15.78 um from a face (flow/pdn.tcl prints both). With about 60 mW of
logic and 40 mW for the SRAMs (5 mW each, an estimate, since the macros have no
characterized power), the supply current is about 56 mA at 1.8 V. Fed from both
edges the static drop is estimated at well under 1% of the supply, against the
specification's limit of 3% per rail.

7. Implementation
=================

The block is built by the project's own Yosys and OpenROAD scripts under
``flow/``, one script and one saved database per stage, driven by ``make``. A
stage runs again only when the content of one of its inputs changes. The
stages are listed below.

=============  ====================  ==================================================
Stage          Script                Work
=============  ====================  ==================================================
synth          synth.tcl             Yosys, delay mapping at ss_100C_1v60, units counted
1_1 to 2_2     floorplan.tcl and on  scan flops, outline, macros, pins, taps, power grid
3_1 to 3       global_place.tcl,     timing-driven global placement, chains stitched
               scan.tcl, place.tcl,  by placement, a buffer at every input port,
               channels.tcl,         buffer trees on scan_en and test_mode,
               fanout.tcl            repair_design, cells that join two gaps of a
                                     macro column moved beside it, detailed placement
4_cts          cts.tcl,              clock gates and the multiplexer at their loads'
               clock_tree.tcl        centre, the project's clock trees, test clock tap,
                                     trunk rule, setup and hold repair against the
                                     built trees
4_shift        shift_hold.tcl        hold and removal repair in shift mode, in a
                                     session of its own
5_0_trunks     route_trunks.tcl      clock trunks routed alone on met4 and met5 with
                                     diodes at long trunks' loads and their cells
                                     clear of the met4 straps, in groups, a
                                     session each, and up to three rounds, then
                                     kept without guides
5_1_repair     global_route.tcl,     global routing of every other net on met1 to
               grid.tcl              met4, stopping on overflow; slew, capacitance,
                                     setup and hold repair on the global routes
5_1_grt        global_route.tcl,     the repaired placement routed again in a session
               grid.tcl              of its own, stopping on overflow; antenna diodes,
                                     then the antenna check's wires removed
5_2_route      detail_route.tcl      detailed routing on met1 to met4
5_2_antenna    antenna.tcl           port buffer names without brackets, antenna check,
                                     up to three rounds of diodes and rerouting
5_2_spef       extract.tcl           OpenRCX extraction at each corner, each in a
                                     session of its own
5_3_eco        eco.tcl,              slew, capacitance, hold and setup repair on the
               eco_route.tcl         extracted parasitics, then detailed routing of the
                                     touched nets in sessions of their own (passes the
                                     database on when clean, or with ECO_REPAIR=0)
5_3_spef       extract.tcl           extraction of the ECO's database at each corner
5_4_fix        fix.tcl,              on that extraction: drivers within 10% of a slew
               eco_route.tcl,        or capacitance limit sized up, SRAM outputs within
               fix_route             10% of theirs buffered, antenna diodes on the
                                     routed wires, the ECO router's violating nets
                                     ripped; then detailed routing as in the ECO, in
                                     up to two routing rounds
5_4_spef       extract.tcl           extraction of the first fix round's database at
                                     each corner
5_5_fix        fix.tcl,              the fix stage once more, on that extraction and
               eco_route.tcl,        with the first round's router report
               fix_route
6_final        finish.tcl            filler and decap cells, final database, DEF and
                                     netlist
6_spef,        extract.tcl,          extraction of the final database at each corner,
6_report       final_report.tcl      and its timing with the flow's constraints
6_gds          Makefile              GDS streamed by KLayout with the kit's cell and
                                     SRAM layouts
6_spef_typ,    extract.tcl,          extraction at the typical corner with the
6_views        views.tcl,            nominal rules, then the hand-off views: Liberty
               views_sdc.tcl         models for late and early paths at each corner
                                     (a session each) with the derates, abstract LEF
                                     with antenna areas, netlists, and both modes'
                                     constraints resolved
=============  ====================  ==================================================

The layout is timed in one session with both corners loaded, and the flow's
constraints leave scan_en free (``constraints/stk_flow.sdc``), so that the
shift paths between neighbouring scan flops get their hold repair. Shift mode
itself is timed once, after the clock trees (4_shift), in a session that
reads only ``constraints/stk_shift.sdc``: in shift mode the ras_clk registers
are clocked through the multiplexer and the ras_clk tree, later than the mean
test clock arrival that the tester's budgets follow, and run r07's sign-off
read removal of -2.204 ns at the ras_clk reset synchronizer, which the
functional constraints do not show. Sign-off reads the two mode files, one
corner at a time. The design is flat, so the
level's timing is the flat timing of the whole block.

Routed timing in the flow reads one extraction for each corner: the slow
corner takes the kit's maximum OpenRCX rules and the fast corner its minimum
rules, with the kit's via resistances, as sign-off's timing does. Each
extraction runs in an OpenROAD session of its own, which saves only the
SPEF: an extraction in the session that then reports timing annotated no
driver with OpenROAD 26Q2, and an extraction followed by detailed routing in
one session stopped the router on non-orthogonal wires (run r05).

Repair (placement, tree, ECO) may not use the kit's probe cells, which carry
metal on every layer, nor its lpflow cells, which serve separate supply
domains.

7.1 Clock trees
---------------

The trees are built by the project's own builder (``flow/clock_tree.tcl``),
planned as follows before run r15a. Each clock port drives one clkbuf_16
beside its pin. Registers are grouped by recursive halving into leaf groups
of at most 20 within 120 um, each driven by a clkbuf_8 at the group's
centre (a clkbuf_16 from commit 989bc5a, below). An SRAM clock pin is a leaf group of its own, so that its buffer is
placed beside the macro's face and the leaf wire is a few micrometres long.
The leaf buffers are split by halving the longer side of their box, two
halvings a level, until no region holds more than twelve of them; a
clkbuf_16 at each region's centre drives them. Above the regions, every node
of the split drives each of its children from a clkbuf_16 of its own placed
at the node's centre (its hub), so that each such buffer drives a single
wire to a single child. A level whose wires run over 700 um gets a repeater
half way on every wire of the level. Every register of a tree therefore
passes the same number of stages. The planned structure is listed below.

=================  ===========================================  ==========
Tree               Levels below the port buffer                 Stages
=================  ===========================================  ==========
stk_clk            root repeater, four star levels, region,     8
                   leaf
ras_clk            multiplexer, star level, region, leaf         4 and mux
gated, SRAM clock  gate, star level, region, leaf                3 or 4
gated, registers   a gate at each leaf group, in the place of    1
                   the leaf buffer
=================  ===========================================  ==========

Each clock gate sits at the centre of its loads, and the ras_clk multiplexer
at the centre of the ras_clk registers in the east strip, before the trees
are built. A gate whose loads are all register clock pins (the output
FIFO's eight write gates and the three configuration gates) is cloned once
for each leaf group of its registers, grouped as the leaf buffers are, and
each of the 216 gates so made sits at its group's centre with the gate's
clock, enable and test enable, and drives its group directly (run r35's
tree stage). The registers of the FIFO's eight entries share one strip at the
east edge (the centres of their leaf groups lie within x = 2,882 to 3,044
um and y = 508 to 1,354 um in run r35), where a tree for each gate would
run ten trunks of its own, eighty in all. A gate that drives an SRAM clock pin
has a tree of its own, built first. Each gate then joins the
stk_clk tree on the nearest net that has as many stages below it as the gate
and its tree have, within 300 um (a gate at the leaf level joins a net that
feeds leaf buffers); where no such net is within reach, a net
higher up with buffers in series beside the gate, or else the nearest net of
its own height. The SRAM gates' trees reach macros up to 1,900 um apart, so
their regions are held to 500 um, and their star wires over 700 um get a
repeater half way as well. The trees' buffers move 2 um clear of the met4 straps
before they are legalized, so that every via stack from a buffer pin up to
the trunk layers has room.

Trunk nets, traced from the clock ports through buffers, gates and the
multiplexer down to the nets that feed the leaf buffers, carry a
non-default rule of twice the minimum width on met4 (0.60 um) and met5 (3.20
um). The leaf nets, which reach registers, gates' clock pins and SRAM clock
pins, route on met1 to met4. The port budgets are measured from the mean
clock arrival of the built tree, so the constraints are read again once the
tree stands and before timing repair.

The aims, at ss_100C_1v60 with the derates, are no clock pin over 0.35 ns,
stk_clk insertion under 4.5 ns and skew under 0.5 ns. Insertion near 2 ns is
not reachable here. A clkbuf_16 stage at that corner takes 0.29 ns unloaded
and 0.45 to 0.59 ns at 0.1 to 0.2 pF, and reaching 8,600 registers spread
over 3.0 by 2.0 mm with no net over about 0.17 pF takes eight stages below
the port buffer. Run r15's trees read the figures below on the placement
estimate (runs/r15_clock.rst, where trial t15 on run r12's placement compares
this builder with the kit flow's tree builder, whose last branches each
drove 10 to 23 cluster buffers over up to 1,300 um). The skew comes from
the different wire loads of the region and star nets, not from the stage
count, which is the same for every register; the aim of 0.5 ns is not met.
Sizing the region and star buffers to their loads is the next step for it.

=================================  ===============================
Figure (run r15, 4_cts, slow)      Value
=================================  ===============================
Clock pins over 0.35 ns            5 (worst 0.355 ns)
stk_clk insertion                  3.27 to 4.11 ns
stk_clk skew                       0.84 ns
ras_clk insertion                  3.54 to 3.87 ns
Setup and hold after the repair    -0.32 and +0.10 ns
=================================  ===============================

From commit 989bc5a (run r26) the leaf buffers are clkbuf_16: with
clkbuf_8, run r22s read 150.68 ps at tt_025C_1v80 on the 19 register clock
pins of one leaf of 0.08 pF (0.240 ns at ss_100C_1v60), against sign-off's
150 ps there, and run r25s 151.85 ps at 56 pins. A gate that no net of its
height passes within reach gets a clkbuf_16 repeater half way from the
nearer end of the net it joins: u_ab_gate and u_vb_gate joined
clk_stk_s1_4_net 394 and 390 um from it, and their clock pins read 0.36
ns at ss_100C_1v60 on sign-off's extraction of run r22.

Since run r21 a net that reaches a clock gate carries the trunk rule too,
so the trunks run to the last buffer level above the flops. Run r22's
routed trees read every clock network pin at most 0.35 ns at both corners
and in both modes, stk_clk insertion 3.028 to 3.716 ns and skew 0.688 ns at
ss_100C_1v60, and ras_clk 3.207 to 3.587 ns (scripts/check_clock_tree.tcl
on run r22's final database). The spread lies between leaf nets of unequal
load and at the gates, which join the tree in place of a star buffer and
are slower than one. From commit 9119926 the clock tree check reads the
flow's extraction of each corner (6_final_slow.spef, 6_final_fast.spef)
rather than its own with the platform's generic rules, which read lower:
on that extraction run r22's database reads 15 pins of clk_stk_s1_4_net
at 0.363 ns, insertion 3.142 to 3.881 ns and skew 0.740 ns. Run r26's
trees read every clock network pin at most 0.35 ns at both corners in
both modes, stk_clk insertion 3.106 to 3.939 ns and skew 0.833 ns at
ss_100C_1v60, 1.199 to 1.476 ns at ff_n40C_1v95, and ras_clk 3.308 to
3.730 ns (runs/r26_route.rst, section 5). Run r30's trees, on the
mended RTL, read 17 pins over 0.35 ns at ss_100C_1v60 behind the output
buffer's gates (worst 0.664 ns), stk_clk insertion 3.235 to 4.528 ns and
skew 1.293 ns (runs/r30_route.rst, section 4). Run r31's trees, with a
driver beside each of those gates, read every clock network pin at most
0.35 ns, stk_clk insertion 3.287 to 4.004 ns and skew 0.717 ns at
ss_100C_1v60 (runs/r31_route.rst, section 6). Trial t22 (runs/r22_route.rst, section 7) balances
the trees by arrival, with clkbuf_2 stages in front of early branches, to
0.284 ns on the placement estimate, at a cost of 0.54 ns of setup at the
SRAM gates' enables; it is not in the flow.

The ras_clk port buffer sits at its pin on the south edge and the
multiplexer in the middle of the east strip, about 940 um up; that wire gets
a repeater every 250 um, since as one wire it broke the met4 antenna ratio
of the multiplexer's input 14 times over (run r15b).

In shift mode the test clock reaches the ras_clk registers through the test
input of the clock multiplexer. The flow moves that input to the stk_clk
tree net, among those whose driver lies within 400 um of the multiplexer,
whose arrival, plus the multiplexer and the ras_clk tree below it, comes
nearest the mean arrival at the stk_clk registers
(``flow/clock_tree.tcl``). Functional-mode paths do not pass that input.

7.2 Routing
-----------

The clock trunks are routed first and alone (5_0_trunks,
``flow/route_trunks.tcl``), on a layout that holds no other wire, so that
congestion never takes their rule or their layers away. While they route,
met1 to met3 are blocked everywhere except a window of 1.5 um round each
trunk pin, so that each trunk rises from its pins by a via stack and runs on
met4 and met5 at double width; without the blockage the router ran 24% of
the trunk length on met1 to met3 in a trial, where a hop on met3 saves two
via stacks. Inside the windows, the shapes of other nets' pins are blocked
on met1 and met2 too, grown by 0.2 um (the met1 landing's overhang of an
li1 pin and met1's spacing), so that no trunk wire takes a later access
point. Two pins of one trunk 2 to 3 um apart (hub buffer inputs in
neighbouring rows, or a diode and its gate) have overlapping windows, and
the router joined them on met2 or met3 more than 2.0 um from either pin.
The windows of two pins of one trunk that stand more than 1.5 um apart are
therefore cut apart by a blocked strip of 0.3 um halfway between the pins,
so that each pin rises on its own and the two meet on met4.

The windows of the trunks that meet at a hub touch, and with every window
open a trunk rose through its neighbour's window more than 2.0 um from its
own pins (1,061 such shapes in a trial, trunk figure 96.74%). The trunks
are therefore routed in groups, with only the windows of one group open.
Two trunks share a group only when every window of one stands at least one
gcell (6.9 um) from every window of the other in x or in y, so that no
gcell holds the windows of two trunks of a group. The groups are a greedy
colouring of these conflicts, the trunks with the most conflicts first.
Each group routes in an OpenROAD session of its own, because a second
global routing in one session crashes and a second detailed routing
multiplied its violations. The first session of a round places the diodes
and moves the cells (below), and every later session reads the database
of the group before. The detailed router rips up and redraws a net that
has wires but no guides when it takes part in a violation, so the wires of
the earlier groups are written as FIXED while a group routes, and as
ROUTED again after it. The blockage leaves room round their shapes on met1
to met3, including the router's minimum-area patches, of the wide-metal
spacing (0.28 um on met1 and met2, 0.40 um on met3), since the router
treats a blockage as wide metal. The pins of the trunks of later groups
are guarded too, inside the open windows as those of signal nets are, and
on met3 and met4 wherever they stand, so that their via stacks keep room:
in a trial, a trunk of the first group ran its met4 over the input pin of
its own driver, and the trunk on that pin was left with three met4 spacing
violations.

A trunk that a group leaves in a violation with another trunk is drawn
again after the last group, in a session of its own, with every other trunk
fixed. No trunk pin is guarded in that session, because every other trunk
already stands on its pins. In a trial on run r17's trees, a trunk of the
second group (clk_stk_region_35_net) ran its met4 round three sides of an
input pin of the third group, which lies under a met5 strap, and the guard
of the same buffer's output pin, whose trunk routes in the fourth group,
closed the fourth side. The trunk of the input pin (clk_stk_s2_10_net) was
left with a met4 short. Guards of 1.0 um on met3 and met4 round the pins of
later groups, room enough for a via up to met5, were tried instead and left
the first group with six shorts to the met4 straps and 42 violations
against the guards. In the same trial, the 637 trunks fell into seven
groups (245, 183, 126, 58, 18, 6 and 1 trunks in the first round), the
stage took two rounds of eight sessions, and the trunk figure rose from
96.86% to 100%. The five router violations left were all against the
stage's own blockages.

From commits 2b4bd38 and a4e9bad (runs r25 and r26), three more rules
hold. The trunks drawn again are themselves drawn in groups by their pin
windows, a session each, since run r23's single session left 15 shapes
where its trunks rose through each other's windows (runs/r23_trunks.rst).
While trunks route, each met5 supply strap and the met5 of every trunk
routed already is guarded by 0.8 um, half the difference between the trunk
rule's width and met5's default, since the router placed short met5 runs
of a trunk 1.56 um from a strap as if they were drawn at the default width.
A notch within one trunk (two facing runs closer than the spacing, with
nothing of the net between them) is filled by a patch of the net, because
the router keeps no spacing between runs of one net. The spacing search
that finds these reads the patches too, and leaves out a shape that lies
inside another of its net. Run r25's stage ended with no trunk pair,
strap or notch case and a trunk figure of 100% with no shape off the
rule; run r26's, on its own trees, left a met4 pair 0.03 um apart and a
met1 wire on the VPWR rail, both on trunks drawn again
(runs/r26_route.rst, section 2).

Every movable cell with a trunk pin is first moved 2 um clear of
the met4 straps, since a via stack from a pin under or beside a strap has
no room to reach met4 (run r15c: two met4 spacing violations to the
straps). The trunks are never routed again, so their antennas are
answered in this stage: every load pin of a trunk net that spans more than
300 um gets a diode beside it before the trunks are routed, the ras_clk port
wire to the test clock multiplexer has a repeater every 250 um (section
7.1), and a round that still leaves pins over the ratio, or within the
margin that the antenna repair of global routing keeps (30%), writes them
out, so that the next round, from the tree stage's database, puts diodes
there too (up to three rounds; run r15 needed two). That repair stops when
it would put a diode on a trunk, which is do-not-touch by then. In the
trial on run r17's trees, two trunk input pins at 308 and 326 against a
side-area ratio of 400 stopped it. The trunks then lose their
global routing guides and are marked do-not-touch, and their cells are
locked. Global routing of every other net leaves them out. Every path of
every trunk wire is written with wire type FIXED before each later
detailed routing and ROUTED again after it (``flow/trunk_wires.tcl``),
since the router rips up and redraws a net that takes part in a violation,
guides or none: in run r17 detailed routing so took 1,350 um of
double-width trunk wire away, and the antenna stage's routing round, after
the antenna repair had given the trunks guides, left five of them open
(DRT-0206). A trial on run r12's placement routed 9,233 signal nets round
the trunks with no violation between a signal and a trunk. The router reads
a fixed trunk wire at the layer's default width, not at the double width
drawn: run r18's final database held 61 signal wires on met4 that kept the
spacing to a 0.3 um wide trunk but not to the 0.6 um one, which its router
never reported and the sign-off routing check found. So while the trunk
wires are FIXED, each of their shapes on met4 and met5, wire and via metal,
is also an obstruction at the size drawn, which the router keeps its
spacing to; the obstructions go again when the wires are written ROUTED,
so no later stage or view sees them (from commit 4d9662f). A routing pass
with them on run r18's final database went from 106 violations after its
first iteration to none in 8 minutes. Signal nets,
leaf clock nets included, route on met1 to met4 in every stage, so met5
carries only the trunks and the supply. The
ECO's and the fix stage's routers, which until run r12 removed every
trunk's wires and routed it afresh (19 to 37 minutes a round), no longer
touch them.

Global routing must end without overflow: the stage stops otherwise. The
macro top edges lie on the gcell grid (6.9 um, 15 met2 tracks from the
die's origin). With the edges 1.1 um above it, as until run r15a, the gcell
row across each top face held the SRAM's met1 and met2 blockage along the
macro's whole width, the router counted no vertical capacity there, and the
nets leaving the cells in the first rows above the face overflowed (703 in
runs r08 and r11; 207 in trial t15 on run r12's placement, 171 of them in
those rows). The
router's -grid_origin option, tried first, moved nothing in OpenROAD 26Q2;
a trial with the macros 1.1 um lower left 4 of the 171. The global router
keeps a margin on the lower layers (25% on met1, 20% on met2, 10% on met3
and met4). Slew, capacitance, setup and hold are repaired on the global
routes' parasitics before detailed routing (5_1_repair), and the repaired
placement is routed again in a session of its own (5_1_grt). Before that
repair, every SRAM data, address and control input whose driver stands
more than 20 um away gets a buffer 5 um outside the SRAM beside its pin
(buf_4), so that the long wire ends on the buffer's input and the SRAM pin
keeps a short net, and the repair puts repeaters on any wire longer than
500 um (from commit 550e313): run r18's final database held signal nets of
over 1,000 um with no repeater, such as 902 um of met4 from a buf_16 to
g_ob[0]'s din0[0], which sign-off found over the antenna ratio with 32
diodes piled up on it, and 51 pins over the slew limit at ss_100C_1v60 on
such nets; 284 of the 460 SRAM inputs had their driver more than 20 um
away (median 224 um). Run r15c's
single session stopped in the incremental reroute after the repair on a
gcell edge whose usage went below zero (GRT-0228), and a second full
global routing in one session crashes. Antenna diodes go in after that
routing, three rounds with a 30% ratio margin, each followed by an
incremental reroute. Once the trunks have wires, the antenna repair takes
the routing for detailed routing (GRT-0121) and leaves on every signal net
the wires that it builds from the global routes for its check; they are
removed before detailed routing, since their vias on pins left runs r15
and r15c's detailed routing with 16 pins without an access point
(DRT-1231). After detailed routing, the antenna stage (5_2_antenna)
checks the routed wires and runs up to three rounds of diodes and detailed
rerouting, so that the fix stage has little left.

Until run r12 the trunks were routed together with the signals, with the
router's range reaching met5 so that they could reach it; global routing
dropped the rule on congested trunks and detailed routing ran 24% of the
trunk wire off met4 and met5 (trunk figure 76.29% in run r12), and 45 data
nets took wires on met5 (runs r11 and r12). Data signals route on met1 to
met4. Run r07, without repair on the global routes, went from +0.08 ns
after the clock trees to -1.27 ns on the global routes and -1.208 ns
extracted after detailed routing, which left the ECO 247 nets to reroute;
run r08, with it, read -0.727 ns on the global routes after the repair and
-0.370 ns extracted after detailed routing. The SRAM LEF states no antenna
gate area, so the flow reads a copy that gives each SRAM input 0.06 um2.

Port buffers take their port's name, so bus ports give names such as
scan_in[7]_port_buffer. Written to SPEF, the brackets are escaped and the
names are not found again when the file is read: in run r06's sign-off the
24 port nets had no parasitics and the power and ir checks stopped. The
antenna stage renames them (scan_in_7__port_buffer) before any extraction.

The ECO stage repairs in one session and writes the repaired database; the
router then runs in a session of its own started from it. In run r06 the
router stopped with DRT-1231 (a pin without an access point) on a flop that
the repair had not touched, and a second attempt in the same session
diverged; an attempt that stops so names the pin's net, and the next
session removes that net's wire before routing (up to eco_route_attempts
attempts).

The ECO mends slew and capacitance misses by sizing up the drivers of the
pins over their limits, up to three rounds, and leaves the nets' wires as
they are. repair_design, which it ran before, buffers the nets, and the
nets that it makes have no parasitics in the ECO's session: in run r08 it
put a clkbuf_1 420 um from its loads, which drove 209 fF once routed. The
ECO's router, routing trunks with their guides, rewrote pieces of the
double-width trunk wires and left six trunk nets open in runs r07 and r08,
so until run r12 it routed every trunk net afresh; from run r15 the trunks
have no guides and keep their wires.

The ECO also buffers clock pins on long leaf nets (from commit bfe3563):
each register, gate or SRAM clock pin over 0.30 ns in its reading (0.23
ns from commit 989bc5a, for sign-off's 150 ps at tt_025C_1v80; the
flow's extraction reads these pins about 0.05 ns above the clock tree
check) on a net that is not a trunk gets a clkbuf_8, one for each net,
halfway between the net's driver and the centre of those pins, so that
each of the two wires is half as long, and the timing repair after it sees
the buffers. In run r18's final database three clock gates' clock inputs
read 0.353 to 0.354 ns in the clock tree check against the specification's
0.35 ns, all on one leaf net whose clkbuf_16 stood about 770 um away; a
trial on that database buffered them and a fourth gate at 0.32 ns.

From commit e24059e the ECO also puts a buf_4 beside each input pin whose
net runs more than 50 um from the pin to a load; the buffer takes the
net's loads and diodes. The in_data pins face the channel between u_ab1
and u_ab0, and in run r22 their nets ran up to 344 um across it to a
repeater of the placement's long-wire repair; the views' port slack of
in_data[17] then read 22 ps off the flat timing's. Runs r25 and r26
buffered the 33 in_data pins so placed, and run r26's context check agrees
within 4 ps on the input group.

The fix stage (5_4_fix) works on the extraction of the ECO's routed
database, in one session, and its router then runs as the ECO's does. It
runs twice: the second round (5_5_fix) works on the extraction of the
first round's routed database, so that it judges the wires that the first
round's router drew. In order, each round:

- puts antenna diodes on the nets over the ratio judged on the routed
  wires (repair_antennas, 30% margin), and a buffer 5 um outside the SRAM
  beside each SRAM input that the check names (buf_4, 0.2475 um2 of gate
  area against the 0.06 um2 of the SRAM LEF's copy; clkbuf_4 on a clock
  pin), so that the long wire ends on the buffer's input and the SRAM pin
  keeps a short net;
- sizes up the driver of each net that got four diodes or more, since
  that net is routed again to reach them and the session cannot see its
  new wire (in run r11, one round, a net with nine of the stage's diodes
  read 0.7765 ns in sign-off);
- buffers the SRAM inputs within 10% of their slew limit the same way,
  and sizes up the drivers of the other pins within 10% of their slew or
  capacitance limit (clock nets excepted); a logic or delay cell without a
  stronger size gets a buf_8 beside it on its output instead (a
  dlygate4sd3_1 read 0.76 ns in run r11s), while a buffer or inverter of
  the strongest size is left; SRAM outputs within 10% of their 27.56 fF
  get a buf_4 beside the pin;
- repairs setup to 0.1 ns (twice the ECO's margin) and hold where it
  misses, without removing buffers, swapping pins or cloning gates, and
  moves each new hold cell to the centre of its loads;
- removes the wires of the nets that the ECO's router (or the first
  round's) left in a violation;
- routes in up to two routing rounds (``scripts/fix_route``): when the
  router ends with violations, a second round starts from its routed
  database.

Run r10's first form of the stage had only the diodes, sizing, SRAM output
buffers and rip-up: antenna nets fell from 121 to 40, 28 of them SRAM
inputs that one diode did not bring under the ratio, and one path lost
0.25 ns to the stage's changes and reroute (setup -0.098 ns, +0.122 ns in
the ECO's reading), with 8 slew pins left. On the same ECO database, a
scratch trial with the SRAM input buffers and the timing repair (run r11's
record, section 3) ended at setup +0.097 ns, hold +0.087 ns and 5 antenna
nets, none on an SRAM input that it had buffered; its hold repair left one
delay cell driving two loads 280 um away at 1.15 ns, which the move to the
loads' centre answers. The session sees wires only on the nets of the
extraction: new nets have none (EST-0027), so repair_design there, on wire
load models, found 200 slew misses and took setup from +0.122 to -0.041 ns
in a trial, and is not used.

The router's three violations at the SRAM faces in runs r08 to r10 were
vias from met5 down to met4. One met5 strap of the power grid ran 1.1 to
2.0 um outside the top or bottom face of each SRAM, too near for a via
between the two, so a net that crossed an SRAM on met5 towards that face
came down onto the SRAM's met4 blockage. Routing blockages on met5 over
the SRAMs did not cure it: put in for the ECO's router only, it stalled at
215 violations, and put in before global routing, the nets that had
crossed on met5 were guided across the SRAMs on met1 and met2 and detailed
routing ended at 224 violations (run r10a). From run r11 the met5 straps'
offset keeps every strap at least 15.78 um from any SRAM face (section
6.2), and no router violation lies at an SRAM face. Run r11's fix stage
left one met5 short of two trunk nets over g_ob[1], which its router
brought back after the ECO's router had cleared it; a second round of the
same router cleared it in a scratch trial (run r11's record, section 6).
In sign-off (run r11s) setup was met (+0.041 ns), 16 nets stayed over the
antenna ratio, 16 pins a mode over the slew limit (up to 0.78 ns, nets
loaded by the stage's diodes and one delay cell), and a data net on met5
beside a trunk gave three m5.2 deck markers. Run r12 ran the stage in two
rounds on the same ECO database: the first put in 765 diodes, sized 39
drivers of diode-laden nets and 36 others, buffered 47 SRAM inputs, 3
SRAM outputs and 3 single-size cells, added 71 hold cells, and its router
ended clean in one round (15 iterations); the second put in 76 diodes,
buffered one SRAM input and sized 13 drivers, and its router ended clean
too. The flow read setup +0.121 ns, hold +0.058 ns, one antenna net and
no slew or capacitance miss on the final database, and its sign-off (run
r12s) read SIGNOFF OPEN with 28 checks passed and only antenna open, on
one net (run r12's record, section 3).

7.3 Macro channels
------------------

The SRAMs block met1 to met4, so the gaps between the macros of one column,
and the bands above and below it, are joined only round the column's inner
side. The global placer does not see a macro as a routing obstacle: in run
r05 it put the vertex banks' read-data select in the west column's middle
gap, half way between VB0 and VB1, and the router ran such nets across AB0
and AB1 (240 shorts with the macros). The flow therefore keeps every net
within one gap of a column (``flow/channels.tcl``):

- Before each legalisation in placement and in the tree stage, every cell
  on a net with pins in two gaps of one column leaves the column, to the
  side nearer the pins that it reaches outside. A net that reaches a macro
  pin keeps the gap of that pin; other nets keep the gap that holds most of
  their pins. The moved cells are legalised with the gaps blocked, so that
  the legaliser cannot put them back.
- Scan stitching enters each gap from its mouth, runs out along one face and
  back along the other.
- Buffer trees on scan_en and test_mode group the loads of each gap apart.

Nets between macro pins in two gaps, if any, can only run round the column;
the stage logs count them.

Every net of a channel leaves it through its mouth at the column's inner
edge. With logic placed up to the macro halo there, run r16's detailed
routing still held 94.5% of its violations within about 50 um of the inner
edges round the channels after four iterations (runs/r16_route.rst, section
6). Each mouth therefore carries a soft placement blockage, which keeps
the global placer's logic out, 50 um deep from the halo and reaching 60 um
above and below the channel, or to 10 um short of an SRAM clock pin on the
inner edge where one lies nearer. It is soft because the rows there hold
well taps, which a hard blockage fails in the placement check (``mouth_depth`` and
``mouth_margin``, ``flow/macros.tcl``). The six mouths take 0.047 mm2 of
the core.

8. Analyses
===========

The analyses that the specification asks for are listed below with the run
that gave each figure. Run r32s is the sign-off of the last complete layout
(run r32, RTL of commit d0a35ff), which has not passed sign-off; its misses
are in signoff/pending. The bench figures are of the RTL of this commit,
which changed the window writer's input hold after run r32. Figures that
rest on the typical-only SRAM views are estimates.

=================================  =============================================  ======================
Analysis                           Figure                                         Run, commit
=================================  =============================================  ======================
Derates (constraints/derate.tcl)   cells late 1.11, early 0.92 on data and 0.95   every run since r05
                                   on clocks; nets 1.05 and 0.95; SRAM views
                                   1.21 and 0.82; each only tightens the kit's
                                   own timing, which carries no derate
Maximum transition, data           no pin over 0.75 ns or over its capacitance    r32s, d0a35ff
                                   limit at ss_100C_1v60
Maximum transition, clock          12 pins over 0.35 ns at ss_100C_1v60, worst    r32 final database,
                                   0.567 ns on one trunk drawn 1,685 um long      d0a35ff
                                   (own check)
Trunk wire at double width         99.99% by length, 7 stray shapes of two        r32 final database,
                                   clock nets on met3                             d0a35ff
Global-route overflow              0 (703 in r11)                                 r32 5_1_grt, d0a35ff
Static IR drop, worst rail         0.79%, 14.2 mV on VPWR (estimate)              r32s, d0a35ff
Power, workload activity           155.41 mW (estimate)                           r32s, d0a35ff
Scan chains                        eight chains of 1,179 or 1,180 flops (9,434    r32 final database,
                                   flops)                                         d0a35ff
Capture-cycle hold across the      -0.018 ns in mode shift (two FIFO read paths)  r32s, d0a35ff
two clock trees (review case 16)   and +0.101 ns in mode func at ff_n40C_1v95
                                   (estimate where SRAM paths count)
Join latency                       24 cycles (at most 24)                         bench, a1f9515
Sustained throughput               2.000 cycles per segment                       bench, a1f9515
Round joins and caps               -0.184 cycles per item over the figure of      bench, a1f9515
                                   the interface specification, section 6
Dash boundaries                    -0.077 cycles per boundary over one            bench, a1f9515
=================================  =============================================  ======================
