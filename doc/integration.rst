.. ============================================================================
.. integration.rst   Mayweed-STK notes for chip integration
.. ============================================================================

==================================
Mayweed-STK integration notes
==================================

1. Block
========

Mayweed-STK is delivered as one flat hard block named ``stk``, 3100.40 x
2091.68 um, built on sky130_fd_sc_hd cells with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It takes path vertices from the
tessellator on stk_clk (80 MHz) at its west edge and sends triangle-strip
words to the rasterizer on ras_clk (74.25 MHz) at its east edge. The two
clocks are asynchronous, and every crossing between them lies inside the
block. The committed views and the pin map of section 2.4 are read from
run r32's final database (sha256 38021446772a4d40), of the RTL of commit
d0a35ff, not of the RTL of this commit. That layout has not
passed sign-off, and its measured figures are given in the "Mayweed-STK
block datasheet", section 8 (Analyses).

The hand-off views are written by ``make views`` from the final database
and copied into ``views/`` by ``make update-views``. Each view names its
generator and the database's hash in its header, and sign-off compares the
committed views with the ones just built. The views are listed below.

=====================================  =============================================================
File                                   Content
=====================================  =============================================================
views/stk.lef                          abstract: pins, obstructions per layer, antenna areas
views/stk_ss_100C_1v60.lib             timing model, late paths (setup, latest clock to output)
views/stk_ss_100C_1v60_early.lib       timing model, early paths (hold, earliest clock to output)
views/stk_tt_025C_1v80.lib             timing model at the typical corner, late paths
views/stk_tt_025C_1v80_early.lib       timing model at the typical corner, early paths
views/stk_ff_n40C_1v95.lib             timing model at the fast corner, late paths
views/stk_ff_n40C_1v95_early.lib       timing model at the fast corner, early paths
views/stk_func.sdc                     functional mode constraints, written out resolved
views/stk_shift.sdc                    scan shift mode constraints, written out resolved
build/flow/views/stk.v                 netlist without supply pins and without fill, decap and tap
                                       cells
build/flow/views/stk_pg.v              netlist with supply pins and every cell
build/flow/final.gds                   layout with the kit's cell and SRAM layouts
build/flow/6_final_slow.spef           parasitics of the final database at the slow corner
build/flow/6_final_typ.spef            parasitics at the typical corner
build/flow/6_final_fast.spef           parasitics at the fast corner
=====================================  =============================================================

The netlists, GDS, DEF and SPEF files stay in the build folder and are not
committed, as the specification asks; they are handed off from the build
folder of the release run, and the release notes give each one's SHA-256.

1.1 Timing models
-----------------

Each corner has two Liberty models of one cell ``stk``. The late model
holds setup constraints and the latest clock-to-output delays, the early
model hold constraints and the earliest clock-to-output delays. Both hold
every setup and hold constraint, so a parent that reads only the late model
still times its inputs correctly. A parent reads them as maximum and minimum
libraries of one corner (``read_liberty -max`` and ``-min`` in OpenSTA).

The models are written in functional mode from the functional constraints,
with the derates of the "Mayweed-STK block datasheet", section 3.3
(Timing): late 1.11 on cells,
early 0.92 on data cells and 0.95 on clock cells, 1.05 and 0.95 on nets, and
a further 10% on the SRAMs. The clocks are propagated through the built
trees. Each corner has its own parasitics, listed below.

==============  =======================  ==================================================
Corner          Parasitics               Extraction
==============  =======================  ==================================================
ss_100C_1v60    6_final_slow.spef        OpenRCX with the kit's maximum rules
tt_025C_1v80    6_final_typ.spef         OpenRCX with the kit's nominal rules, written by
                                         ``make views`` for the typical models
ff_n40C_1v95    6_final_fast.spef        OpenRCX with the kit's minimum rules
==============  =======================  ==================================================

The flow's own stages extract only the slow and fast corners. The typical
extraction uses the same via resistances and session setup as theirs.

The models leave the parent's side to the parent. Every input is modelled
with the slew that the specified driver (sky130_fd_sc_hd__buf_2) gives at
its pin, but without that driver's delay, and every output pin carries the
capacitance of its net inside the block, on top of which the delay tables
take the parent's load. Another driver gives another slew at the pin, and
the first stage inside changes with it, which the models do not follow.

The reset pins are constrained by a bound of 12.5 ns from the pin that
leaves the clock latency out. Their arcs are therefore written as the delay
from the pin to the reset synchronizer plus its recovery time, without the
clock insertion delay, and the parent must apply the same bound to the pin
(``set_max_delay 12.5 -ignore_clock_latency`` and no hold check). Used as an
ordinary setup check, the arc is pessimistic by the synchronizer's insertion
delay.

Scan shift mode has no model. It is timed flat, with the resolved shift
constraints, on the netlist and parasitics above.

The models are checked by ``make check-context``. It places the block as
one instance in a parent design, reads the committed models and LEF, drives
and loads every port as specified, and compares each port's setup and hold
slack with the flat timing of the final database at every corner, with a
limit of 20 ps. Run r32's models agree within it on every port group, and
within 5 ps on each. Each input whose net runs more than 50 um from its
pin to a load drives a buf_4 beside the pin (30 pins in run r32). Without
it the parent's driver would see a net of up to 291 um as one capacitance,
where the flat timing sees its resistance.

2. Floorplan and pins
=====================

The block is placed in R0, as its abstract declares no symmetry, with its
west edge facing the tessellator and its east edge facing the rasterizer.
Inside, four SRAMs stand in a column one band in from the west edge and
four in a column against the east strip. The regions are given in the
"Mayweed-STK block datasheet", section 5 (Floorplan).

The pins sit on three edges. Every signal pin is a minimum-width shape at
the die edge, on met3 at the west and east edges and on met2 at the south
edge. The groups are listed below, and the centre of every pin is given in
the map of section 2.4.

=====  =========================================  =====  =================================
Edge   Pins                                       Layer  Place
=====  =========================================  =====  =================================
West   in_data[47:0], in_valid, in_ready          met3   between AB0 and AB1
East   out_data in four groups of 32              met3   level with OB3 to OB0
East   out_valid, out_ready                       met3   between OB2 and OB1
South  scan_in[7:0]                               met2   under the centre
South  stk_rst_n, stk_clk, test_mode, scan_en,    met2   under the centre
       scan_out[7:0]
South  ras_rst_n, ras_clk                         met2   under the east strip
=====  =========================================  =====  =================================

2.1 Channel to the rasterizer
-----------------------------

The rasterizer port leaves the east edge on met3 in four groups of 32 data
pins, one group per strip vertex, each level with the output bank that
holds that vertex (vertex 3, bits 127:96, lowest, beside OB3). out_valid
and out_ready lie in the gap between OB2 and OB1. The east strip (136 um)
between the banks and the edge holds the drain, the FIFO and the output
registers. The pins sit on every second met3 track (1.36 um pitch), so each
group can cross the channel straight on met3. Every output is registered
and leaves through a buffer at the pin, and out_ready is the port's one
input, so the channel has only to meet the budgets of section 5 with the
parent's wire and load.

2.2 Keep-outs
-------------

The abstract obstructs li1 to met5 over the whole block except a notch of
one spacing round each pin shape, so nothing of the parent may route over
the block. The top 32.40 um of the block (y above 2059.28 um) carries no
shape on any layer and is not obstructed. The core lies 30.36 um inside the
west and east edges and 32.64 um inside the south and north edges, so no
cell of the block is nearer the edge than that. The parent
should keep its own cells and straps off the pin notches on met2 and met3,
and give the pin rows of the west, east and south edges room for a route to
each pin.

2.3 Metal use inside the block
------------------------------

Signals route on met1 to met4. met5 carries the horizontal supply straps
and clock trunks, and met4 the vertical supply straps, clock trunks and
signals. Clock trunks are drawn at twice the minimum width (0.60 um on met4,
3.20 um on met5).

2.4 Pin map
-----------

.. include:: integration_pins.rst

3. Supplies and power
=====================

The block has one supply pair, VPWR at 1.8 V nominal and VGND. The grid
inside uses met1 rails, met4 vertical straps (1.6 um at 110.4 um pitch) and
met5 horizontal straps (3.2 um at 108.8 um pitch, VPWR and VGND alternating
every 54.4 um). Each met5 strap ends in a supply pin at the west and the
east edge, 1.6 um deep and 3.2 um tall, 19 for VGND and 18 for VPWR at each
edge (section 2.4). The chip grid must reach both ends of every strap,
because the drop figures assume the block fed from both sides.

The power and the worst static drop of the latest layout are given in the
"Mayweed-STK block datasheet", section 8 (Analyses), and the specification's
drop limit in its section 6.2 (Power and IR drop). Both figures are
estimates (section 8).

4. Clocks
=========

Each clock enters on one pin and drives one clkbuf_16 beside it, from which
the block's own tree starts. The parent's tree must bring its registers
that talk to the block to the block's mean arrival, because the port
budgets of section 5 count from the mean clock arrival at the block's port
registers. The reference register is the one nearest that mean, and the
resolved functional constraints (views/stk_func.sdc) name it as the
reference pin of every port budget, one register per clock for all three
corners. The earliest and latest arrival at any register or SRAM clock pin
are the models' clock tree arcs, with the derates and each corner's own
parasitics. The insertion delay and skew of the latest layout's trees are
given in the "Mayweed-STK block datasheet", section 7.1 (Clock trees). In
shift mode the ras_clk registers take stk_clk through the test clock
multiplexer.

5. Port budgets
===============

The block assumes the budgets below at its ports, counted from the mean
clock arrival at its port registers (section 4). Every input and output is
driven by a sky130_fd_sc_hd__buf_2 or loaded by the capacitance given. The
sign-off slack, which covers these paths in every mode and corner, is given
in the README, section "Targets and measured results".

=============  =======  ==============  ======  ==================================
Port           Clock    Budget outside  Load    Register in the block
=============  =======  ==============  ======  ==================================
in_valid,      stk_clk  5.0 ns max,     \-      u_window_writer input registers,
in_data                 0.0 ns min              through the beat decode
in_ready       stk_clk  6.0 ns max,     10 fF   u_window_writer.in_ready_q, a
                        0.0 ns min              buf_6 at the pin
out_ready      ras_clk  5.0 ns max,     \-      u_async_fifo output register load
                        0.0 ns min              logic (out_data_q, out_valid_q)
out_valid,     ras_clk  6.0 ns max,     20 fF   u_async_fifo.out_valid_q and
out_data                0.0 ns min              out_data_q, a buf_4 at each pin
scan_in        stk_clk  5.0 ns max,     \-      first flop of each chain (SCD)
                        0.0 ns min
scan_out       stk_clk  6.0 ns max,     10 fF   last flop of each chain, through
                        0.0 ns min              an and2 with scan_en
=============  =======  ==============  ======  ==================================

scan_out is held low by scan_en in functional mode, so it has no timed path
there. In shift mode every pin but the clocks and test_mode is driven and
strobed by the tester at 40% of the 50 ns test period. The reset pins are
bounded to 12.5 ns from the pin to their synchronizers (section 6).

6. Resets
=========

stk_rst_n and ras_rst_n are active low. Each is asserted asynchronously in
its own domain and released through a two-flop reset synchronizer.
stk_rst_n also clears the FIFO's read side asynchronously, through a second
reset synchronizer on ras_clk, and ras_rst_n reaches the stk_clk side
through a two-flop synchronizer as a synchronous clear. A release must
reach each of its synchronizers within 12.5 ns of the pin, so the parent's reset network must leave the block its share of
that bound (section 5). The minimum low times are listed below.

=============  ==========================================  ===========================================
Reset          Minimum low time                            Block ready again
=============  ==========================================  ===========================================
stk_rst_n      16 stk_clk and 16 ras_clk cycles (216 ns    in_ready low at the first four rising edges
               at the specification's periods)             of stk_clk after stk_rst_n rises, first
                                                           beat taken at the fifth
ras_rst_n      16 stk_clk and 16 ras_clk cycles            out_valid low at the first four rising
                                                           edges of ras_clk after the later of the
                                                           two releases
=============  ==========================================  ===========================================

Both clocks must run while a reset is low, because each reset reaches the
other domain through a synchronizer. out_valid falls with stk_rst_n at any
point of the ras_clk cycle, so a rasterizer that takes a word at an edge
close to the fall may see that word either way. Where that matters,
stk_rst_n must be asserted while out_ready is low. The two resets may be released in
either order. What each reset clears, and the stream that follows it, are
given in the "Mayweed-STK interface specification", section 7 (Resets).
After ras_rst_n alone the stream goes on without a fence word, so ras_rst_n
must also restart the rasterizer's strip.

7. Test
=======

Scan runs with test_mode at 1 for the whole test. test_mode selects
stk_clk for the ras_clk domain at the test clock multiplexer and bypasses
every reset synchronizer, so the tester drives the reset pins in step with
the test clock. Every chain shifts while scan_en is 1, and the flops
capture while it is 0.
The test clock on stk_clk runs at 20 MHz (50 ns), with inputs driven and
outputs strobed at 40% of the period.

The eight chains run from scan_in[i] to scan_out[i]. Their lengths are
given in the "Mayweed-STK block datasheet", section 8 (Analyses). The
chains are stitched by placement, so their order is given by the layout's
scan report and not by the RTL. Where a chain passes from the stk_clk tree to the
ras_clk tree, a lockup latch (scan_lockup_0, a dlxtn_1, open while the
launching clock is low) holds the bit across the skew between the trees.
No chain ends on a synchronizer's first stage. scan_out[i] is the last flop
of its chain gated by scan_en, so it is 0 in functional mode. test_mode and
scan_en each feed a buffer tree inside the block and must be 0 in
functional mode.

8. Memories
===========

The eight SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C). The
flow reads that view at every corner with a further 10% derate each way,
so every figure in which an SRAM path or the SRAMs' power takes part is an
estimate: the slack of the block's internal SRAM paths, the models'
clock tree arcs, which include the SRAM clock pins, the power (5 mW per
macro assumed) and the IR drop that follows from it.

9. Known limits
===============

The block is not signed off. The misses of its last sign-off are listed
under the sign-off's pending items. The figures of the latest layout are
given in the "Mayweed-STK block datasheet", section 8 (Analyses), and each
figure against its target in the README, section "Targets and measured
results". The block also holds far more cells than first estimated, as
given in the datasheet, section 4 (Area and outline).
