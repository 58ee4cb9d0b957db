# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Placed layout, run r04](runs/r04_place.png)

The block is **not signed off**. It is placed, and placed setup timing is
within its placement target; clock trees, routing and the full sign-off are
in progress. The figures in this file come from the commits named in the
table; the latest figures are from commit 2c0e2ca (placement, run r04) and
89666ba (testbench).

## Targets and measured results

The figures below come from the runs named in the table. Slack is at
ss_100C_1v60 with the aging derate, in ns.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk (placed, ideal clocks) | >= 0 at sign-off, >= -0.63 at placement | -0.340 | r04, 2c0e2ca |
| Setup WNS, ras_clk (placed) | >= 0 | +2.245 | r04, 2c0e2ca |
| Hold WNS, fast corner (placed) | >= 0 | +0.169 | r04, 2c0e2ca |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba |
| Join latency | <= 24 cycles | bench bound 23 | bench workload, 89666ba |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,554 (ROTATORS = 1) | r04, 2c0e2ca |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um | r04, 2c0e2ca |
| Trunk wire on met4/met5 at double width | 100% | not built yet | |
| Static IR drop | <= 3% per rail | estimate 0.6% (not analysed) | |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table).
- The bit-exact reference model with its vectors, and the RTL of every unit.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass, and 50 of 50 drawn mutants are caught
  (`signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants`,
  commit 89666ba).
- Floorplan, macro and pin placement, power grid, taps, scan insertion (eight
  chains) and placement, by script. Placed stk_clk setup WNS is -0.340 ns
  (run r04), within 5% of the period.

Open (each is listed in signoff/pending):

- The bench measures round joins and caps at up to 2 cycles over
  ceil(points / ROTATORS) on average.
- Size: the design is about 2.9 times the specification's 36,000 cells. The
  locked limits plan 72,000 cells, twice the specification's figure, so the
  sign-off size check does not show this miss.
- Clock trees, routing, extraction, GDS, the hand-off views and the full
  sign-off run. RTL freeze is not declared, so the outline is not fixed.
- Shift-mode timing, including the hold of capture paths between the two
  clock trees, has not been run (it needs the clock trees).
- Two overdraw cases of the model's geometry check.

## Using the repository

The project needs the installed sign-off command `signoff`, together with
Yosys, OpenROAD, Verilator, Icarus Verilog and the sky130A PDK at $PDK_ROOT.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: bench, coverage and mutants through `signoff`, the flow through scan stitching on a quick global placement, `signoff run --early`, the floorplan and scan check, and the model's self-checks |
| `make place` | synthesis and the physical flow through detailed placement, into build/flow |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 16.6 minutes in a fresh clone on this machine (commit
78abaa9), and passed. build/ should be a link to a folder outside the
checkout. Each flow stage
reruns only when the content of one of its inputs changes.
