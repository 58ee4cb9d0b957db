# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r09](runs/r09_final.png)

The block is **not signed off**. The last whole sign-off, run r09s
(`make signoff` on run r09's layout, flow of commit 921e520;
runs/r09_eco.rst, section 5), read SIGNOFF OPEN with 24 checks passed and
every miss under a pending row: setup (+0.149 ns) and hold (+0.030 ns) are
met in every mode and corner, and the clocks and parasitics checks pass.
Five checks stay open: routing and lvs on one met5 short of VPWR with a
trunk net by g_ob[2] and a met4 short of one net with u_ab1 at its top
face, drc on one met5 spacing marker there, antenna on 121 nets, and
electrical on one net at 0.841 ns of slew and two SRAM read-data outputs
2 fF over their limit. Run r08s, before the ECO was changed, read SIGNOFF
FAIL with 21 passed (runs/r08_route.rst). The GDS and hand-off views in
build/flow are run r09's; the figures below name the run and commit that
gave them.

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
| Setup and hold, flow's reading of the final database | >= 0 | setup +0.122, hold +0.041 | r09 6_report, 921e520 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | setup +0.149 (func, ss_100C_1v60), hold +0.030 (ff_n40C_1v95); shift setup +1.480, shift hold +0.030; an estimate where SRAM paths count | r09s, 921e520 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | 136 ps at typical (sign-off, passes); 0.523 ns at the slow corner, 182 network pins over 0.35 ns (own check) | r09s, 921e520 |
| Clock skew, stk_clk | not specified | 1.010 ns (sign-off's figure); insertion 3.052 to 4.428 ns at the slow corner (own check) | r09s, 921e520 |
| Global-route overflow | 0 | 703, in gcells straddling the SRAM faces | r08 5_1_grt, def92d1 |
| Detailed routing violations | 0 | 4 after detailed routing and after the ECO (sign-off's checker: 3) | r08 5_2_route, r09 5_3_eco and r09s, 921e520 |
| Nets with cells in two gaps of a macro column | 0 | 0 | r08 3_place and 4_cts, def92d1 |
| Antenna violations | 0 | 121 nets | r09s, 921e520 |
| Kit DRC deck | 0 markers | 1 (m5.2 above u_ab1's top face); 16 in r08s | r09s, 921e520 |
| LVS | clean | 1 short (VPWR with a trunk net by g_ob[2]); r08s: 6 opens, 1 short | r09s, 921e520 |
| Slew and capacitance, ss_100C_1v60 | none over | 2 slew pins (one net, 0.841 ns), 2 SRAM outputs at 29.6 and 29.1 fF against 27.56 fF; r08s: 31 slew, 6 capacitance | r09s, 921e520 |
| Static IR drop | <= 3% per rail | 0.63% at worst, 11.4 mV (an estimate: SRAM power from Liberty only) | r09s, 921e520 |
| Power (typical) | not specified | 126.3 mW (an estimate) | r09s, 921e520 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba; r09s |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba; r09s |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,546 synthesized (ROTATORS = 1) | r09s, 921e520 |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r08 |
| Trunk wire on met4/met5 at double width | 100% | 80.36% (132 trunk nets) | r09 final database, own check |
| Data signals no higher than met4 | none above | 33 nets with 132 shapes above met4 | r09 final database, own check |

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
- In the whole sign-off run r09s, 24 checks pass: lock, design, bench,
  size, coverage, structure, mutants, equiv, crossings, grid, placement,
  gatesim, parasitics, slack, corners, macros, exceptions, constrained,
  clocks, sdc, power, rtl, ir and goals.
- Timing: setup and hold met in both modes at every corner in sign-off
  (run r09s: setup +0.149 ns, hold +0.030 ns; an estimate where SRAM paths
  count), and register clock pins within 150 ps at the typical corner.
- Every net routed whole with full parasitics (run r09s), since the ECO's
  router routes the trunk nets afresh.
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
  with the own checks beside it (runs r06s to r09s; 44 minutes of
  sign-off in run r09s); runs/signoff.csv holds run r09s's figures.
- Hand-off views (`make views`): Liberty at ss_100C_1v60 and ff_n40C_1v95,
  each written in a session of its own, abstract LEF, the functional
  constraints written out resolved, netlist, parasitics and GDS
  (doc/integration.rst).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- routing and lvs (run r09s): one met5 short of VPWR with the trunk net
  clknet_6_57_0 by g_ob[2]'s top face, and net2273 against u_ab1 on met4
  at its top face; drc: one m5.2 marker there. They are the router's last
  violations, at the top faces of g_ob[2] and u_ab1.
- antenna (run r09s): 121 nets; repair after global routing leaves 28.
- electrical (run r09s): one net at 0.841 ns of slew (against 0.75 ns) and
  two SRAM read-data outputs about 2 fF over their 27.56 fF.
- Clock slew at the slow corner: 182 clock network pins over 0.35 ns, worst
  0.523 ns at the ras_clk multiplexer output, and stk_clk insertion 3.05 to
  4.43 ns (own check, run r09).
- Router violations (4 in runs r08 and r09) and 703 global-route overflow
  at the SRAM faces (run r08).
- Trunk wire on met4/met5 at double width (80.36%) and data nets above met4
  (33), run r09.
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

`bash .ci/run` took 12 minutes in a fresh clone on this machine (commit b8feb69), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
