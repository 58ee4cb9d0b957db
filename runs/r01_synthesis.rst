.. ============================================================================
.. r01_synthesis.rst   first synthesis of the whole RTL, cells by unit
.. ============================================================================

=====================================
Run r01: first synthesis by unit
=====================================

1. What was run
===============

``flow/synth.tcl`` (Yosys 0.69, Kogge-Stone carry map, ABC delay script against
ss_100C_1v60) on the complete RTL, once for each ROTATORS value. One more run
mapped ROTATORS = 1 with the default ABC script, for comparison of area
against delay mapping. The RTL was that of the commit which first passed the
top-level testbench.

2. Results
==========

The flat cell counts are listed below. Buffers and ties are included.

=========  ==================  ===========================
ROTATORS   Delay mapping       Default ABC script
=========  ==================  ===========================
1          95,024              65,583
2          106,368             not run
3          104,606 (earlier)   not run
=========  ==================  ===========================

The hierarchical count by unit (ROTATORS = 1, delay mapping, each unit mapped
alone, so the sum exceeds the flat count) is given below.

=======================  ==========
Unit                     Cells
=======================  ==========
Join and cap generator   50,343
Direction unit           23,712
Dash walker              11,332
Asynchronous FIFO        7,927
Window writer            5,240
Output packer            4,965
SRAM wrappers (8)        2,232
Drain                    1,697
Top glue and wrappers    156
Total                    107,604
=======================  ==========

The design holds about 8,300 flops against the plan's 5,500.

3. Decision
===========

ROTATORS is set to 1, the value nearest the specification's 36,000 cells. A
third rotator adds no throughput, because a four-vertex word holds at most two
arc points with their centres.

The design is about 2.6 times the specification's planned size with delay
mapping and 1.8 times with area mapping. The multipliers of the join and cap
generator (about 16) and the pipeline registers that carry whole records
through the direction unit and the generator make most of it. The size stays
an open item. The locked limits set the planned size to 72,000 cells, so the
sign-off size check (1.5 times the plan) passes at 95,024, while it would fail
against the specification's figure.

Delay mapping is kept, because the first placement (run r02) shows that the
pipeline stages are not yet short enough for the slower area mapping.
