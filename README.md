# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Routed layout, run r05](runs/r05_route.png)

The block is **not signed off**. The full-size design has been taken through
clock trees, global and detailed routing, the ECO stage, filler cells and a
GDS (run r05, build/flow/final.gds, 145 MB). The first whole sign-off run
(`make signoff`) has **not** been run: the session ended first. The routed
database carries 285 router violations and 405 antenna nets, so that run
will not pass. Detailed routing ends with 307 violations and 405
antenna nets open, so the first sign-off report will not pass. The figures in
this file come from the runs and commits named in the table; the latest are
from run r05 (flow scripts of commits 575e8c6 to 9226a30 on the RTL of 89666ba).

## Targets and measured results

The figures below come from the runs named in the table. Slack is at
ss_100C_1v60 with the aging derate and uncertainty, in ns; hold is at
ff_n40C_1v95.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk (placed, ideal clocks) | >= -0.63 at placement | -0.340 | r04, 2c0e2ca |
| Setup WNS, stk_clk (clock trees built, placement parasitics) | >= 0 | +0.073 | r05 4_cts, 7cc10d9 |
| Setup WNS, stk_clk (global-route parasitics) | >= 0 | -1.321 (TNS -172.7) | r05 5_1_grt, 575e8c6 |
| Setup WNS, ras_clk (global-route parasitics) | >= 0 | +1.780 | r05 5_1_grt, 575e8c6 |
| Hold WNS (global-route parasitics) | >= 0 | +0.060 | r05 5_1_grt, 575e8c6 |
| Setup WNS, extracted (OpenRCX SPEF, flow SDC, routed database before the ECO) | >= 0 | -0.110 (13 endpoints); +0.001 after the ECO's resizing, before its rerouting | r05 5_3_eco, 5c32354 |
| Hold WNS, extracted (same) | >= 0 | +0.014 | r05 5_3_eco, 5c32354 |
| Setup and hold in sign-off (every mode and corner) | >= 0 | not yet measured | |
| Clock slew on every clock pin (placement parasitics) | <= 0.35 ns | 0 pins over, both modes and corners | r05 4_cts, own check |
| Detailed routing violations | 0 | 307 (252 shorts, 55 spacing) | r05 5_2_route, 575e8c6 |
| Antenna violations | 0 | 405 nets (repair off) | r05 5_2_route, 575e8c6 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba |
| Join latency | <= 24 cycles | bench bound 23 | bench workload, 89666ba |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,554 (ROTATORS = 1) | r04, 2c0e2ca |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04, 2c0e2ca |
| Trunk wire on met4/met5 at double width | 100% | 72.15% (45,092 of 62,495 um; 142 trunk nets) | r05 final, own check |
| Data signals no higher than met4 | none above | 15 nets with 228 shapes above met4 | r05 final, own check |
| Static IR drop | <= 3% per rail | estimate 0.6% (not analysed) | |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table).
- The bit-exact reference model with its vectors, and the RTL of every unit.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass, and every drawn mutant is caught
  (`signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants`,
  commit 89666ba, and in CI).
- Floorplan, macro and pin placement, power grid, taps, scan insertion (eight
  chains of 1,073 or 1,074 flops) and placement, by script. Placed stk_clk
  setup WNS is -0.340 ns (run r04), within 5% of the period.
- Clock trees with a port buffer for each clock and a double-width rule on the
  trunk nets; post-tree repair leaves no setup or hold miss at placement
  parasitics (run r05).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers. The first two pass on
  run r05's scan database, the clock-tree check passes on its clock-tree
  database in both modes and at both corners.
- Equivalence of the clock-tree netlist with the RTL (signoff equiv and rtl
  checks, run on that database as a preview), structure and crossings.

Open (each is listed in signoff/pending or below):

- Routing: 240 of the 307 violations are shorts where nets between two
  channels cross the SRAMs u_ab1 and g_ob[3]. The placer put repair and port
  logic in the channels on both sides of those macros, and the soft channel
  blockages did not keep it out (runs/r05_route.rst).
- Antennas: diode insertion after global routing worked (842 faults, 2,502
  diodes), but the incremental reroute after it did not end within half an
  hour with the overflow over the macros still there, so it is switched off.
- Setup at global-route parasitics misses by 1.32 ns on the path from the
  dash walker's output select to the generator's first stage
  (u_dash_walker.out_read to u_join_cap.s1_*). On the extracted routed
  database it misses by 0.110 ns at 13 endpoints, and the ECO stage's
  resizing (7 cells) brings its own estimate to +0.001 ns before the
  touched nets are rerouted. The first ECO attempt, which extracted in its
  own session, had read +2.042 ns setup and -0.038 ns hold; the two
  readings disagree and the cause was not found. Sign-off timing has not
  run, so RTL freeze is not declared.
- The whole sign-off run (`make signoff`), and the scan, reset and
  clock-tree checks on the routed netlist. Run r05's GDS was streamed, but
  no DRC or LVS deck has read it.
- Trunk wire on met4/met5 at double width is 72.15%, not 100%, and 15 data
  nets reach met5 (own routing-layer check on run r05's final database).
- The bench measures round joins and caps at up to 2 cycles over
  ceil(points / ROTATORS) on average.
- Size: the design is about 2.9 times the specification's 36,000 cells. The
  locked limits plan 72,000 cells, twice the specification's figure, so the
  sign-off size check does not show this miss.
- Two overdraw cases of the model's geometry check.

## Using the repository

The project needs the installed sign-off command `signoff`, together with
Yosys, OpenROAD, Verilator, Icarus Verilog and the sky130A PDK at $PDK_ROOT.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants through `signoff`, the flow through scan stitching on a quick global placement, `signoff run --early`, the floorplan and scan check, and the model's self-checks |
| `make place` | synthesis and the physical flow through detailed placement, into build/flow |
| `make gds` | the flow on to clock trees, routing, the ECO stage, final views and GDS |
| `make signoff` | everything to GDS, then `signoff run signoff/stk.toml` (every check, both modes, every corner) and the own checks (`make own-checks`) |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 23 minutes in a fresh clone on this machine (commit
35e278f, run at low priority beside detailed routing), and passed. build/ should be a link to a folder outside the
checkout. Each flow stage
reruns only when the content of one of its inputs changes.
