# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Placed layout, run r02](runs/r02_place.png)

The block is **not signed off**. It is placed but not yet routed, and placed
setup timing misses its target (see below).

## Targets and measured results

The figures below come from the runs named in the table. Slack is at
ss_100C_1v60 with the aging derate, in ns.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk (placed, ideal clocks) | >= 0 at sign-off, >= -0.63 at placement | -6.992 | r02, 582fdf5 |
| Setup WNS, ras_clk (placed) | >= 0 | +2.615 | r02, 582fdf5 |
| Hold WNS, fast corner (placed) | >= 0 | +0.306 | r02, 582fdf5 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 582fdf5 |
| Join latency | <= 24 cycles | 22 measured inside the design, bench bound 23 | bench workload, 582fdf5 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 95,024 (ROTATORS = 1) | r01, 582fdf5 |
| Core outline at 48% | about 3:2 | 3011.16 x 2007.36 um | r02, 582fdf5 |
| Trunk wire on met4/met5 at double width | 100% | not built yet | |
| Static IR drop | <= 3% per rail | estimate 0.6% (not analysed) | |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table).
- The bit-exact reference model with its vectors, and the RTL of every unit.
- The top-level testbench: all twelve runs pass on the RTL, and line and branch
  coverage pass (`signoff run signoff/stk.toml --only lock,design,bench,coverage`).
- Floorplan, macro and pin placement, power grid, taps, scan insertion (eight
  chains) and placement, by script.

Open (each is listed in signoff/pending):

- Placed setup timing: the join and cap generator's stall logic, the direction
  unit's squares and the window writer's input path are too long (run r02).
- Mutation testing: the sign-off command reads the join and cap generator
  differently from Verilator, so the unmutated design fails there.
- Size: the design is about 2.6 times the specification's 36,000 cells.
- Clock trees, routing, extraction, GDS and the full sign-off run.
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

build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
