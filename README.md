# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r08](runs/r08_final.png)

The block is **not signed off**. The last whole sign-off, run r08s
(`make signoff` on run r08's layout, flow of commit def92d1;
runs/r08_route.rst, section 8), read SIGNOFF FAIL with 21 checks passed:
setup (+0.159 ns) and hold (+0.005 ns) are met in every mode and corner,
and the clocks check passes its own items; slack and clocks failed only on
pending rows written for the run before, which the rows of signoff/pending
no longer hold. Routing, lvs, parasitics and drc stay open on six trunk
nets that the ECO's router left open, one short and three met5 spacing
markers at the SRAM faces; antenna on 121 nets; electrical on 31 slew and
6 capacitance misses, most on nets that the ECO's repair_design made.
The ECO of commit 921e520 sizes drivers instead and routes the trunk nets
afresh; its run (r09) had not been signed off when this was written. The
GDS in build/flow is from the last flow run that `make` completed; the
figures below name the run and commit that gave them.

**RTL freeze** is declared at commit 89666ba (RTL of runs r04 to r07). The
whole sign-off runs (r05s, r06s, r07s) called for no RTL change: each miss
that they found was traced to the layout, the flow or its constraints. The
frozen outline, measured by run r06: die 3100.40 x 2091.68 um (6.485 mm2),
core 3039.68 x 2026.40 um (6.160 mm2), utilization 50.9% after the clock trees (standard cells, taps and
macros over the core; run r06, 4_cts). Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and measured results

Slack is at ss_100C_1v60 with the aging derate and uncertainty (setup) and at
ff_n40C_1v95 (hold), in ns. Paths that touch the SRAMs rest on the
typical-only SRAM views and are estimates. The design is flat, so the level's
timing is the flat timing of the block.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.349 | r08 3_place, def92d1 |
| Setup WNS, stk_clk, clock trees built (placement parasitics) | >= 0 | +0.060 | r08 4_cts, def92d1 |
| Hold WNS, clock trees built | >= 0 | +0.100 | r08 4_cts, def92d1 |
| Setup WNS, stk_clk, global-route parasitics, after repair | >= 0 | -0.727 (TNS -5.485; -1.58 before repair) | r08 5_1_grt, def92d1 |
| Setup and hold, routed and extracted (kit rules, before the ECO) | >= 0 | setup -0.370, hold +0.036 | r08 5_2_spef, def92d1 |
| Setup and hold, flow's reading of the final database | >= 0 | setup +0.146, hold +0.005 | r08 6_report, def92d1 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | setup +0.159 (func, ss_100C_1v60), hold +0.005 (ff_n40C_1v95); shift setup +1.479, shift hold +0.005; an estimate where SRAM paths count | r08s, def92d1 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | 137 ps at typical (sign-off, passes); 0.525 ns at the slow corner, 161 network pins over 0.35 ns (own check) | r08s, def92d1 |
| Clock skew, stk_clk | not specified | 0.989 ns (sign-off's figure); insertion 3.038 to 4.367 ns at the slow corner (own check) | r08s, def92d1 |
| Global-route overflow | 0 | 703, in gcells straddling the SRAM faces | r08 5_1_grt, def92d1 |
| Detailed routing violations | 0 | 4 after detailed routing and after the ECO (sign-off's checker: 18) | r08 5_2_route, 5_3_eco, def92d1 |
| Nets with cells in two gaps of a macro column | 0 | 0 | r08 3_place and 4_cts, def92d1 |
| Antenna violations | 0 | 121 nets | r08s, def92d1 |
| Kit DRC deck | 0 markers | 16 (m4.4a 9, m5.1 2, m5.4 2 on the open trunk nets; m5.2 3) | r08s, def92d1 |
| LVS | clean | 6 opens (trunk nets), 1 short | r08s, def92d1 |
| Slew and capacitance, ss_100C_1v60 | none over | 31 slew, 6 capacitance misses | r08s, def92d1 |
| Static IR drop | <= 3% per rail | 0.63% at worst, 11.4 mV (an estimate: SRAM power from Liberty only) | r08s, def92d1 |
| Power (typical) | not specified | 126.2 mW (an estimate) | r08s, def92d1 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba; r08s |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba; r08s |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,546 synthesized (ROTATORS = 1) | r08s, def92d1 |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r08 |
| Trunk wire on met4/met5 at double width | 100% | 78.73% (132 trunk nets) | r08 final database, own check |
| Data signals no higher than met4 | none above | 40 nets with 163 shapes above met4 | r08 final database, own check |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table).
- The bit-exact reference model with its vectors, and the RTL of every unit;
  RTL freeze at 89666ba.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass (98.7% and 98.1%), and every drawn mutant is caught
  (`signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants`,
  in CI).
- In the whole sign-off run r08s, 21 checks pass: lock, design, bench, size,
  coverage, structure, mutants, equiv, crossings, grid, gatesim, macros,
  corners, placement, exceptions, constrained, sdc, power, rtl, ir and
  goals; slack and clocks pass every item of their own.
- Timing: setup and hold met in both modes at every corner in sign-off
  (run r08s: setup +0.159 ns, hold +0.005 ns; an estimate where SRAM paths
  count), and register clock pins within 150 ps at the typical corner.
- Floorplan, macro and pin placement, power grid, taps, scan insertion (eight
  chains of 1,073 or 1,074 flops, stitched gap by gap) and placement, by
  script, within 5% of the period at the slow corner (run r08: -0.349 ns).
- No net joins two gaps of a macro column after placement or the clock
  trees (runs r06 and r08), so no net has to cross an SRAM.
- Clock trees with a port buffer for each clock, buffers placed and
  balanced by the tree builder, a double-width rule on the trunk nets and
  the test clock tap; shift-mode hold and removal repaired after the trees
  (4_shift); repair on the global routes before detailed routing.
- `make signoff` builds the final views and GDS and runs the whole sign-off
  with the own checks beside it (runs r06s, r07s and r08s; 42 minutes of
  sign-off in run r08s); runs/signoff.csv holds run r08s's figures.
- Hand-off views (`make views`): Liberty at ss_100C_1v60 and ff_n40C_1v95,
  each written in a session of its own, abstract LEF, the functional
  constraints written out resolved, netlist, parasitics and GDS
  (doc/integration.rst).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- routing, lvs, parasitics and drc (run r08s): six trunk nets that the ECO's
  router left open (whole before the ECO), with min-area and min-width
  markers on their stubs; one short of VPWR with a trunk net by g_ob[2];
  net2273 against u_ab1 at its top face; three met5 spacing markers.
- antenna (run r08s): 121 nets; repair after global routing leaves 28.
- electrical (run r08s): 31 slew and 6 capacitance misses at the slow
  corner, the worst (3.82 ns, 209 fF) on nets that the ECO's repair_design
  made without parasitics.
- The ECO of commit 921e520 (driver sizing in place of repair_design, trunk
  nets routed afresh by the ECO's router) is the fix for the two items
  above it; its run is recorded in runs/runs.rst when it has one.
- Clock slew at the slow corner: 161 clock network pins over 0.35 ns, worst
  0.525 ns at the ras_clk multiplexer output, and stk_clk insertion 3.04 to
  4.37 ns (own check, run r08).
- Router violations (4 in run r08) and 703 global-route overflow at the
  SRAM faces.
- Trunk wire on met4/met5 at double width (78.73%) and data nets above met4
  (40), run r08.
- The bench measures round joins and caps at up to 2 cycles over
  ceil(points / ROTATORS) on average.
- Size: the design is about 2.9 times the specification's 36,000 cells. The
  locked limits plan 72,000 cells, twice the specification's figure, so the
  sign-off size check does not show this miss.
- Two overdraw cases of the model's geometry check.

## Using the repository

The project needs the installed sign-off command `signoff`, together with
Yosys, OpenROAD, KLayout, Magic, Verilator, Icarus Verilog and the sky130A PDK
at $PDK_ROOT.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants through `signoff`, the flow through detailed placement on a quick global placement, `signoff run --early`, the floorplan and scan check, and the model's self-checks |
| `make place` | synthesis and the physical flow through detailed placement, into build/flow |
| `make gds` | the flow on to clock trees, routing, extraction, the ECO stage, final views and GDS |
| `make report` | extraction of the final database at each corner and its timing report |
| `make views` | the hand-off views in build/flow/views (Liberty for each corner, abstract LEF, resolved constraints, netlist, parasitics, GDS) |
| `make all` | everything above: GDS, final report and hand-off views |
| `make signoff` | everything to GDS, then `signoff run signoff/stk.toml` (every check, both modes, every corner) with the own checks (`make own-checks`) beside it; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 18 minutes in a fresh clone on this machine (commit 6411698), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
