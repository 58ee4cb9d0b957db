.. ============================================================================
.. r04_place.rst   placement after the sequencer lookahead
.. ============================================================================

===========================================
Run r04: placement after the sequencer fix
===========================================

1. What was run
===============

``make place`` on the RTL of commit 89666ba (ROTATORS = 1), eight threads,
with the settings of run r03: timing-driven global placement, scan insertion
and stitching, repair_design and detailed placement. No repair_timing. The
RTL changes since r03 were made against r03's two worst paths:

- the generator's sequencer looks the next arc-table entry up a beat early,
  and its two seq_re multiplies sit before the hold register;
- the direction unit forms each normal from four 8 x 8 partial products,
  summed in the next stage.

The scan stage also gates each scan_out with scan_en (commit 2c0e2ca).

2. Results
==========

The figures before and after are listed below (ss_100C_1v60 with derate and
uncertainty, ideal clocks; hold at ff_n40C_1v95).

=============================  ==================  ==================
Figure                         r03                 r04
=============================  ==================  ==================
Synthesized cells              94,637              105,554
Core                           3015.30 x 2010.08   3039.68 x 2026.40
stk_clk setup WNS              -4.067              -0.340
stk_clk setup TNS              -1,356              -0.759
stk_clk violating endpoints    564                 7
ras_clk setup WNS              +2.257              +2.245
Hold WNS (stk_clk, ras_clk)    +0.395, +0.324      +0.170, +0.169
Utilization after placement    50.7%               50.1%
Global placement, placement    1,913 s, 732 s      2,157 s, 844 s
=============================  ==================  ==================

The stk_clk WNS is within 5% of the period (-0.63 ns), the placement target.
Every violating endpoint is now in the join and cap generator's first stage,
fed from the dash walker's output select.

::

    Startpoint: u_dash_walker.out_read       (sdfrtp_1, stk_clk)
    Endpoint:   u_join_cap.s1_xy_high[21]    (sdfxtp_1, stk_clk)
      0.99    0.99 ^ u_dash_walker.out_read$_DFFE_PN0P_/Q
      0.62    1.61 ^ place28590/X (sky130_fd_sc_hd__buf_12)
      ...
      0.12   11.99 v _174910_/Y (sky130_fd_sc_hd__nand2_1)
             11.65   data required time
            -11.99   data arrival time
             -0.34   slack (VIOLATED)

The flat netlist grew by 10,917 cells. In the per-unit mapping the join and
cap generator now takes 60,675 cells (50,343 in run r01) and the direction
unit 22,806 (23,712); r03's per-unit counts were not kept. The size miss
against the specification's 36,000 cells is larger for it (signoff/pending,
cell_count).

3. Not checked
==============

Clock trees, routing and extraction follow in the next run. Shift mode was
not timed at placement.
