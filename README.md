# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r10](runs/r10_final.png)

The block is **not signed off**. The last whole sign-off, run r10s
(`make signoff` on run r10's layout, flow of commit 9205b03;
runs/r10_fix.rst, section 9), read SIGNOFF OPEN with 23 checks passed and
every miss under a pending row. Run r10 added a fix stage after the ECO
(sizing with margin, buffers at SRAM outputs, antenna diodes on the routed
wires, rip-up of the router's violating nets): antenna nets fell from 121
to 40 and the SRAM capacitance misses went, but one path lost its setup
margin (-0.098 ns, +0.149 ns in run r09s), six slew pins a mode remain,
and the router left five violations (three in run r09). Six checks stay
open: routing, lvs and drc on the router's violations at the faces of
u_ab1, g_ob[2] and u_ab0, antenna on 40 nets, slack on that one path, and
electrical on the six slew pins. The run before, r09s (flow of commit
921e520), read SIGNOFF OPEN with 24 passed (runs/r09_eco.rst). The GDS and
hand-off views in build/flow are run r10's; the figures below name the
run and commit that gave them.

Run r10's fix stage ran by hand with the Makefile's commands on run r09's
ECO database, taken back from run r09's final database by deleting its
filler and decap cells, because a dropped attempt (run r10a, routing
blockages over the SRAMs) had overwritten the build folder's routes; `make`
with the committed flow rebuilds the stages up to the ECO as in runs r08
and r09, then this stage (not yet run that way).

The own clock check estimated unrouted clock trees without their wires
until commit 0e332d4, so its placement-estimate figures in runs r07 and
r08 (no clock pin over 0.35 ns) were void; routed figures were not
affected (runs/r10_fix.rst, section 2).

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
| Setup and hold, flow's reading of the final database | >= 0 | setup -0.098 (1 endpoint), hold +0.025; r09: +0.122, +0.041 | r10 6_report, 9205b03 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | setup -0.098 (func, ss_100C_1v60, u_packer.space), hold +0.023 (shift, ff_n40C_1v95); shift setup +1.490; an estimate where SRAM paths count; r09s: +0.149, +0.030 | r10s, 9205b03 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | 136 ps at typical (sign-off, passes); 0.563 ns at the slow corner, 229 network pins over 0.35 ns (own check; 182 in r09) | r10s, 9205b03 |
| Clock skew, stk_clk | not specified | 1.008 ns (sign-off's figure); insertion 3.056 to 4.460 ns at the slow corner (own check) | r10s, 9205b03 |
| Global-route overflow | 0 | 703, in gcells straddling the SRAM faces | r08 5_1_grt, def92d1 |
| Detailed routing violations | 0 | 5 after the fix stage (sign-off's checker: 5); 4 after detailed routing and the ECO in r08 and r09 | r10 5_4_fix and r10s, 9205b03 |
| Nets with cells in two gaps of a macro column | 0 | 0 | r08 3_place and 4_cts, def92d1 |
| Antenna violations | 0 | 40 nets (121 in r09s) | r10s, 9205b03 |
| Kit DRC deck | 0 markers | 2 (m5.2 above u_ab1's top face); 1 in r09s | r10s, 9205b03 |
| LVS | clean | 2 shorts (VPWR with a trunk net by g_ob[2], two signal nets by u_ab0); r09s: 1 short | r10s, 9205b03 |
| Slew and capacitance, ss_100C_1v60 | none over | 6 slew pins a mode (worst 0.856 ns at an SRAM data input), no capacitance miss; r09s: 2 slew pins, 2 SRAM outputs | r10s, 9205b03 |
| Static IR drop | <= 3% per rail | 0.63% at worst, 11.4 mV (an estimate: SRAM power from Liberty only) | r10s, 9205b03 |
| Power (typical) | not specified | 126.3 mW (an estimate) | r10s, 9205b03 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba; r10s |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba; r10s |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,546 synthesized (ROTATORS = 1) | r10s, 9205b03 |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r08 |
| Trunk wire on met4/met5 at double width | 100% | 81.00% (132 trunk nets) | r10 final database, own check |
| Data signals no higher than met4 | none above | 45 nets with 191 shapes above met4 | r10 final database, own check |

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
- In the whole sign-off run r10s, 23 checks pass: lock, design, bench,
  size, coverage, structure, mutants, equiv, crossings, grid, placement,
  gatesim, parasitics, corners, macros, exceptions, constrained, clocks,
  sdc, power, rtl, ir and goals (run r09s also passed slack).
- Hold met in both modes at every corner in sign-off (run r10s: +0.023 ns;
  an estimate where SRAM paths count), and register clock pins within 150
  ps at the typical corner.
- Every net routed whole with full parasitics (runs r09s and r10s), since
  the ECO's and the fix stage's routers route the trunk nets afresh.
- No capacitance miss (run r10s): SRAM outputs near their limit are
  buffered by the fix stage.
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
  with the own checks beside it (runs r06s to r10s; 44 minutes of
  sign-off in run r10s); runs/signoff.csv holds run r10s's figures.
- Hand-off views (`make views`): Liberty at ss_100C_1v60 and ff_n40C_1v95,
  each written in a session of its own, abstract LEF, the functional
  constraints written out resolved, netlist, parasitics and GDS
  (doc/integration.rst).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- slack (run r10s): setup -0.098 ns on one path, u_async_fifo's ras_clk
  reset synchronizer to u_packer.space, which run r09s met; the fix stage
  repairs no setup.
- routing, lvs and drc (run r10s): net2273 against u_ab1 on met4 at its
  top face and its met5 spacing to VPWR (2 m5.2 deck markers), VPWR with
  the trunk clknet_6_57_0 on met5 by g_ob[2], and a met2 short of two
  signal nets by u_ab0 (2 LVS shorts). The first three are vias from met5
  onto an SRAM's met4 blockage where a met5 power strap runs 1.74 um
  outside the face; routing blockages over the SRAMs made routing worse
  (run r10a).
- antenna (run r10s): 40 nets, 28 of them SRAM inputs; a second round of
  the fix stage left 20 in a scratch trial (runs/r10_fix.rst, section 10).
- electrical (run r10s): 6 slew pins a mode over 0.75 ns, worst 0.856 ns.
- Clock slew at the slow corner: 229 clock network pins over 0.35 ns, worst
  0.563 ns at u_vb0's SRAM clock pin, and stk_clk insertion 3.06 to 4.46
  ns (own check, run r10). The tree settings were chosen on the check's
  void placement estimates; a scratch tree with smaller clusters read 97
  pins over instead of 327 (runs/r10_fix.rst, section 2).
- 703 global-route overflow at the SRAM faces (runs r08 and r10a).
- Trunk wire on met4/met5 at double width (81.00%) and data nets above met4
  (45), run r10.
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
| `make gds` | the flow on to clock trees, routing, extraction, the ECO and fix stages, final views and GDS |
| `make report` | extraction of the final database at each corner and its timing report |
| `make views` | the hand-off views in build/flow/views (Liberty for each corner, abstract LEF, resolved constraints, netlist, parasitics, GDS) |
| `make all` | everything above: GDS, final report and hand-off views |
| `make signoff` | everything to GDS, then `signoff run signoff/stk.toml` (every check, both modes, every corner) with the own checks (`make own-checks`) beside it; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 14 minutes in a fresh clone on this machine (commit 2b5c535), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
