.. ============================================================================
.. integration.rst   Mayweed-STK notes for chip integration
.. ============================================================================

==================================
Mayweed-STK integration notes
==================================

1. Block
========

Mayweed-STK is delivered as one flat hard block named ``stk``. Its timing
views, netlist, parasitics and layout come from the project's own flow
(``make``), and its constraints are the committed SDC files of both modes.
The block is timed flat, so the level's timing is the block's whole timing.

``make views`` writes the hand-off views to ``build/flow/views``:

=============================  ===============================================
File                           Content
=============================  ===============================================
stk.gds                        layout, with the kit's cell and SRAM layouts
stk.lef                        abstract LEF of the final database
stk_ss_100C_1v60.lib           Liberty timing model at the slow corner
stk_ff_n40C_1v95.lib           Liberty timing model at the fast corner
stk.sdc                        functional constraints, written out resolved
stk.v                          netlist of the final database
stk_slow.spef, stk_fast.spef   parasitics extracted at each corner
=============================  ===============================================

Each timing model is written in an OpenROAD session that loads only its own
corner, since with both loaded the fast model would take the slow corner's
delays and hide hold misses at the chip level. The models rest on the SRAMs'
typical-only Liberty views, so their SRAM paths are estimates. The shift-mode
constraints stand in ``constraints/stk_shift.sdc``.

The block's clock trees start at its clock pins. The timing models are
written with the clocks propagated through the built trees
(``flow/views.tcl``). In run r09's final database
(scripts/check_clock_tree.tcl, extracted, functional mode, ss_100C_1v60,
late arrival with the derates of the functional constraints) stk_clk
reaches its registers and SRAMs 3.05 to 4.43 ns after its pin, and ras_clk
2.63 to 2.71 ns after its pin. The views in build/flow are not committed: ``make
views`` rebuilds them from the committed files.

2. Pins and neighbours
======================

The pins are placed to suit the neighbours of the block. Their edges are given
below.

=========  ========================================================================
Edge       Pins
=========  ========================================================================
West       in_valid, in_ready and in_data, between the two attribute banks, facing
           the tessellator
East       out_valid, out_ready and out_data, bits 31:0 at the top, facing the
           rasterizer across a channel
South      stk_clk, stk_rst_n, test_mode, scan_en, scan_in and scan_out under the
           centre; ras_clk and ras_rst_n under the east strip
=========  ========================================================================

The supplies VPWR and VGND enter as block pins at both ends of every met5
strap, on the west and east edges. The chip grid must reach them on both
edges, because the IR drop estimate assumes feeding from both sides.

3. Clocks and resets
====================

The clocks are listed below with the budgets that the block assumes at its
ports. Port delays count from the mean clock arrival at the port registers.

==========  =========  =============================  ===========================
Clock       Period     Inputs                         Outputs
==========  =========  =============================  ===========================
stk_clk     12.5 ns    in_valid, in_data: 5.0 ns      in_ready: 6.0 ns
ras_clk     13.468 ns  out_ready: 5.0 ns              out_valid, out_data: 6.0 ns
test clock  50 ns      scan_in: 40% of the period     scan_out: 40% of the period
==========  =========  =============================  ===========================

stk_clk and ras_clk are asynchronous, and the block holds every crossing
inside it. Both resets are asynchronous, active low, and must be held low for
at least 16 cycles of each clock (216 ns). The interface specification states
what each reset does alone and together.

4. Test
=======

In every test mode test_mode is 1. The ras_clk domain then runs on stk_clk,
both reset synchronizers are bypassed, and the eight scan chains (scan_in[i]
to scan_out[i]) shift while scan_en is 1. The chains are stitched by
placement, so their order is given in the layout's scan report and not in the
RTL.

5. Memories
===========

The eight sky130_sram_2kbyte_1rw1r_32x512_8 macros have typical Liberty views
only. Every slack that a macro path takes part in is therefore an estimate,
and the macros' power (5 mW each) is an assumption.
