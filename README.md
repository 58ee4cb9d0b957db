# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r07](runs/r07_final.png)

The block is **not signed off**. `make signoff` has run twice this far.
On run r06's layout, with the antenna stage checking only and the ECO off
(runs/r06_signoff.rst), 19 checks passed. On run r07's layout (runs/r07_route.rst,
section 6), which repairs antennas after global routing, renames the port
buffers whose bracketed names the SPEF lost, and routes the ECO in a session
of its own, the verdict was SIGNOFF FAIL with 19 checks passed; power and ir failed only on pending rows written for run r06s, and routing, antenna, drc, lvs, parasitics, slack, clocks and electrical stayed open. Run r07 fixed power and ir, most antenna
violations (137 nets, from 429) and functional hold, and brought new misses:
six clock nets with the trunk rule are open, and the ECO's reroute sent
nets round the congested corner of u_ab1, so setup fell to -3.244 ns. The
GDS in build/flow is run r07's. Both runs' misses are read in their
records, and signoff/pending lists those of run r07s. The figures below name
the run and commit that gave them.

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
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.349 | r06 3_place, 2847701 |
| Setup WNS, stk_clk, clock trees built (placement parasitics) | >= 0 | +0.082 | r06 4_cts, 87029b1 |
| Hold WNS, clock trees built | >= 0 | +0.086 | r06 4_cts, 87029b1 |
| Setup WNS, stk_clk, global-route parasitics | >= 0 | -1.272 (TNS -137.9) | r06 5_1_grt, 87029b1 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | func setup -3.244 (an estimate where SRAM paths count), func hold met; shift setup met, shift removal -2.204, shift hold -0.416 | r07s, 51affbf |
| Setup and hold, sign-off, ECO off | >= 0 | func setup -0.831, func hold -0.376; shift removal -2.166 | r06s, e61da98 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | 193 ps at typical, 26 register pins over 150 ps (sign-off); 0.484 ns at the slow corner, 362 network pins over 0.35 ns (own check) | r07s, 51affbf |
| Global-route overflow | 0 | 829, in gcells straddling the SRAM faces | r06 5_1_grt, 87029b1 |
| Setup and hold, routed and extracted (kit rules, before the ECO) | >= 0 | setup -0.831 (TNS -5.208), hold -0.199 | r06 5_2_route, 87029b1 |
| Detailed routing violations | 0 | 14 after the ECO (46 after detailed routing) | r07 5_3_eco, 51affbf |
| Nets with cells in two gaps of a macro column | 0 | 0 | r06 3_place and 4_cts, 87029b1 |
| Antenna violations | 0 | 137 nets (429 with no repair in r06s) | r07s, 51affbf |
| Kit DRC deck | 0 markers | 22 (m4.4a 4, m5.1 6, m5.4 6 on the open trunk nets; m5.2 5; npc.2 1); r06s: 8 | r07s, 51affbf |
| LVS | clean | 6 opens (trunk nets), 2 shorts (r06s: 2 shorts) | r07s, 51affbf |
| Static IR drop | <= 3% per rail | 0.71% VPWR, 0.68% VGND (an estimate: SRAM power from Liberty only) | r07s, 51affbf |
| Power (typical) | not specified | 137.6 mW (an estimate) | r07s, 51affbf |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,554 (ROTATORS = 1) | r04, 2c0e2ca |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r06 |
| Trunk wire on met4/met5 at double width | 100% | 47.43% (188 trunk nets) | r07 final database, own check |
| Data signals no higher than met4 | none above | 30 nets with 114 shapes above met4 | r07 final database, own check |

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
- `make signoff` builds the final views and GDS and runs the whole sign-off
  with the own checks beside it (runs r06s and r07s, 73 minutes of
  sign-off each); runs/signoff.csv holds run r07s's figures.
- Antenna repair after global routing ends (-allow_congestion), and port
  buffer names survive the SPEF round trip (power and ir pass their own
  items in run r07s).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- Every check that run r07s left open: routing, lvs and drc (six open trunk
  nets with min-area and min-width markers, two shorts, met4 and met5 markers
  at u_ab1's top face and by g_ob[1] to g_ob[3]), antenna (137 nets),
  parasitics (the open trunk nets), slack and electrical (nets that the
  ECO's reroute took round the corner of u_ab1: setup -3.244 ns, about
  500 fF on two nets; shift-mode removal -2.204 ns from ras_rst_n, which
  the ECO does not time), clocks (stk_clk port skew 0.794 ns, 26 register
  clock pins over 150 ps at the typical corner).
- Next steps read from run r07: keep the trunk rule on during antenna
  repair (the likely cause of the open trunk nets), time the ECO's
  rerouted nets or bound their detours, and give the ECO the shift-mode
  constraints.
- Clock slew at the slow corner: 362 clock network pins over 0.35 ns,
  worst 0.484 ns, and stk_clk skew 1.804 ns (own check, run r07).
- Router violations (14 after run r07's ECO) and 829 global-route overflow
  at the SRAM faces.
- Trunk wire on met4/met5 at double width (47.43%) and data nets above met4
  (30), run r07.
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

`bash .ci/run` took 20 minutes in a fresh clone on this machine (commit 51affbf), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
