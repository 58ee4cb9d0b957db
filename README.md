# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Routed layout, run r06 (before antenna repair)](runs/r06_route.png)

The block is **not signed off**. The latest layout to pass through every stage is run r05's
(build/flow/final.gds, 145 MB), and the first whole sign-off run, on that
layout, failed routing, antenna, drc, lvs, parasitics, slack, clocks,
electrical and record, and passed the other 21 checks
(runs/r05_signoff.rst). Run r06 carries the fixes that its reports called
for: no net joins two gaps of a macro column, buffered ports, a scan_en
buffer tree, a test clock tap that aligns the trees in shift mode, clock-pin
slew fixes, extraction with the kit's corner rules and slew and capacitance
repair in the ECO. Its first detailed routing ended at 24 router violations
(run r05: 307); that database was lost when the antenna round that followed
in the same stage was stopped, and detailed routing is now a stage that saves
its database before antenna repair. Run again, it ended at the same 24
violations and is kept; extracted with the kit's rules it misses setup by
0.831 ns and hold by 0.199 ns. The antenna stage, the ECO, the final views
and `make signoff` have not yet run on run r06. The figures below name the run and
commit that gave them; the newest flow is commit 87029b1 and later.

**RTL freeze** is declared at commit 89666ba (RTL of runs r04 to r06). The
whole sign-off run called for no RTL change: each miss that it found was
traced to the layout or its constraints (runs/r05_signoff.rst). The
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
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.349 | r06 3_place, 2847701 |
| Setup WNS, stk_clk, clock trees built (placement parasitics) | >= 0 | +0.082 | r06 4_cts, 87029b1 |
| Hold WNS, clock trees built | >= 0 | +0.086 | r06 4_cts, 87029b1 |
| Setup WNS, stk_clk, global-route parasitics | >= 0 | -1.272 (TNS -137.9) | r06 5_1_grt, 87029b1 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | func setup -0.342 (an estimate where SRAM paths count); shift setup -12.063, shift removal -6.362 | r05s (sign-off of r05), 9226a30 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | 546 ps at typical, 37 pins over 150 ps | r05s, 9226a30 |
| Global-route overflow | 0 | 829, in gcells straddling the SRAM faces | r06 5_1_grt, 87029b1 |
| Setup and hold, routed and extracted (kit rules, before the ECO) | >= 0 | setup -0.831 (TNS -5.208), hold -0.199 | r06 5_2_route, 87029b1 |
| Detailed routing violations | 0 | 24 before antenna repair | r06 5_2_route, 87029b1 |
| Nets with cells in two gaps of a macro column | 0 | 0 | r06 3_place and 4_cts, 87029b1 |
| Antenna violations | 0 | 429 nets before repair | r06 5_2_route, 87029b1 |
| Kit DRC deck | 0 markers | 127 | r05s, 9226a30 |
| Static IR drop | <= 3% per rail | 0.69% (an estimate: SRAM power from Liberty only) | r05s, 9226a30 |
| Power (typical) | not specified | 136.1 mW (an estimate) | r05s, 9226a30 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,554 (ROTATORS = 1) | r04, 2c0e2ca |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r06 |
| Trunk wire on met4/met5 at double width | 100% | 47.00% (188 trunk nets) | r06 5_2_route, own check |
| Data signals no higher than met4 | none above | 32 nets with 117 shapes above met4 | r06 5_2_route, own check |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table).
- The bit-exact reference model with its vectors, and the RTL of every unit;
  RTL freeze at 89666ba.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass (98.7% and 98.1%), and every drawn mutant is caught
  (`signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants`,
  in CI). In the whole sign-off run the bench, coverage, mutants, structure,
  equiv, rtl, crossings, gatesim, grid, corners, placement, macros, power,
  ir, exceptions, constrained, sdc and goals checks passed on run r05's
  layout.
- Floorplan, macro and pin placement, power grid, taps, scan insertion (eight
  chains of 1,073 or 1,074 flops, stitched gap by gap) and placement, by
  script, within 5% of the period at the slow corner (run r06: -0.349 ns).
- No net joins two gaps of a macro column after placement or the clock
  trees (run r06), so no net has to cross an SRAM.
- Clock trees with a port buffer for each clock, a double-width rule on the
  trunk nets and the test clock tap; post-tree repair leaves no setup or hold
  miss at placement parasitics (run r06).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- Run r06 past detailed routing: antenna repair (429 nets; a first round of
  2,288 diodes did not converge and was stopped), extraction, the ECO, the
  final views and GDS, and `make signoff` with the own checks. Until then
  the only whole sign-off report is the one on run r05's layout, started by
  hand and without the own checks.
- Every check that failed in that run (routing, antenna, drc, lvs,
  parasitics, slack, clocks, electrical, record); run r06 holds a fix for
  each cause read in its reports, not yet judged by sign-off.
- Routed timing of run r06 before the ECO: setup -0.831 ns, hold -0.199 ns
  (extracted with the kit's rules); 1,132 drivers had no parasitics, not
  yet explained.
- 24 router violations at the north-east corner of u_ab1 and the faces of
  g_ob[0] and g_ob[2]; 829 global-route overflow at the SRAM faces.
- Trunk wire on met4/met5 at double width (47.00% in run r06) and data nets
  above met4 (32 in run r06).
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
| `make signoff` | everything to GDS, then `signoff run signoff/stk.toml` (every check, both modes, every corner) with the own checks (`make own-checks`) beside it; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 34 minutes in a fresh clone on this machine (commit 4016e75, run at low priority beside detailed routing on a loaded machine), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
