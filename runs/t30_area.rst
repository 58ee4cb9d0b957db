.. ============================================================================
.. t30_area.rst   trial t30: area recovery on the frozen outline
.. ============================================================================

==============================
Trial t30: area recovery
==============================

The miter arithmetic of commits 3deb1b2 to 5433322 put the floorplan
utilization at 50.2% on the outline frozen at RTL freeze, against 48% with
the 2 points that scripts/check_floorplan.tcl allows. Trial t30 takes the
area back from the join and cap generator and the direction unit without a
change of function or of cycle timing. It builds commit b58fe0a and, for
comparison, commit a24b7ee (the RTL of run r28) from synthesis to placement
in build folders of its own under /var/cache/stk-area, on cores 8 to 14
with three threads a session, through the clock tree stage. The thread
count does not move the figures: the comparison build of commit a24b7ee
repeats run r28's slack at placement and after the clock trees exactly. The
trial ran on commits dfe86d0, f36cf83 and 2de09b2 of a branch of its own;
commits 32d464a, 2f5fb9a and b58fe0a carry the same RTL onto the main
line, and this record names those.

1. Where the area is
====================

Multipliers make most of the logic. With the flow's mapping, a 15x9
product with its operand registers takes about 9,200 um2, roughly 60 um2
for each partial product bit, and the join and cap generator holds about
thirty products. Mapped alone, the generator takes 482,268 um2 at
floorplan (scan flops counted), and its one rotator 72,273 um2 of that.
The miter tip added four 17x12 products and 195 register bits beside the
rotator, which sat idle on every record with a tip.

2. Changes
==========

- Commit 32d464a: a record has either arcs or a miter tip, never both, so
  rotator 0 forms the tip products q*vx and q*vy on its cosine products with
  the sine held at zero. The tip's own products and its registers in beat
  stages 1 to 3 go. The cosine products widen to 17x12, the width of the
  tip products before, and the sine products keep a copy of the arc vector
  of their own, so no operand drives more loads than before.
- Commit 2f5fb9a: the squares of the span, the inner reach and the
  direction unit's 8-bit halves are summed from their symmetric partial
  products, about half of a multiplier's.
- Commit b58fe0a: the hold register ahead of the sequencer keeps the 13
  fields that the vertex program is formed from, and the program is formed
  behind the hold mux. The Newton step's product stays ahead of the mux,
  because behind it the hold select would lie in series with the
  multiplier.

Inverting the negative offset terms of beat stage 2, in place of their
registered negations, was also tried. It saved no area and was dropped.

3. Results
==========

The unit figures below are each module mapped alone with the flow's
settings, at floorplan (synthesized area plus the scan replacement).

======================  ============  ============
Unit                    a24b7ee       b58fe0a
======================  ============  ============
Join and cap (um2)      482,268       449,571
Direction (um2)         136,746       135,847
======================  ============  ============

The flat synthesis and the floorplan (``make outline``) give:

==============================  ============  ============
Figure                          a24b7ee       b58fe0a
==============================  ============  ============
Synthesized cells               130,787       125,590
Flops                           9,391         9,212
Unit table total (cells)        144,508       137,937
Cells at floorplan (um2)        813,794       785,956
Floorplan utilization           50.2%         49.7%
3_place setup WNS, TNS          -0.735, -58.2 -0.758, -31.6
3_place failing endpoints       245           128
3_place utilization             53.7%         53.1%
4_cts setup WNS, TNS            -0.580, -32.0 -0.477, -15.4
4_cts hold WNS                  +0.100        +0.100
4_cts ras_clk setup WNS         +0.658        +0.300
==============================  ============  ============

The floorplan log of commit b58fe0a:

::

    cells         785956 um2
    macros       2276308 um2
    core       3039.68 x 2026.40 um
    util            49.7 %

CI's flow (``make ci-flow``, one thread) on commit b58fe0a ends with
``check_floorplan: passed`` and scan chains of 1,151 and 1,152 flops.

Most of the generator's worst paths at placement gain: look_cos from
-0.735 to -0.110 ns, look_sin from -0.704 to -0.175, s3_spread from -0.649
to -0.558 and s1_oy_low from -0.663 to -0.015. The tip, now formed in the
rotator, reads -0.079 (delta_y) against -0.066 (b2_ty_low). Some paths
whose RTL no commit here touches lose, because the flat mapping and the
placement both move: s1_ox_high from -0.492 to -0.607, s5_q0 from +0.075
to -0.325, s3_seed from +0.177 to -0.202, and the dash walker's walk
state, the new worst path (remaining, from -0.415 to -0.758). The paths
to s5_q0, s3_seed and remaining start and end at the same registers in
both builds. After the clock trees the worst setup path gains 0.103 ns and
the failing slack halves.

4. Not run
==========

The layout beyond the clock tree stage was not built, so routed timing,
the trunk stage and sign-off are not known for commit b58fe0a. The bench
runs, coverage and mutants were run on every commit with ROTATORS = 1,
and the gate-level simulation of commit b58fe0a's synthesized netlist
passes all twelve runs from every start (``signoff run signoff/stk.toml
--only gatesim``, whose final-netlist half has no netlist to read).
ROTATORS = 2 and 3 were linted but neither built nor simulated.
