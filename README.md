# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r11](runs/r11_final.png)

The block is **not signed off**. The last whole sign-off, run r11b
(`make signoff` on run r11's layout at commit 7f16a4c, flow of commit
0ae165e; runs/r11_route.rst, section 7), read SIGNOFF OPEN with 24 checks
passed and every miss under its row in signoff/pending: routing, lvs, drc,
antenna and electrical. Its figures equal those of run r11s, the first
sign-off of the same layout, which read SIGNOFF FAIL only because the drc
row had been taken out (three m5.2 markers where a data net runs on met5
beside a trunk net over g_ob[1]). Run r11 rebuilt the flow from the power
grid on, with the met5 straps moved clear of the SRAM faces and a fix
stage that buffers SRAM inputs and repairs timing: setup is met in
sign-off (+0.041 ns; -0.098 ns in run r10s), the router's three violations
at the SRAM faces are gone, and antenna nets fell from 40 to 16. Open:
routing and lvs on one met5 short between two trunk nets (a second routing
round cleared it in a scratch trial, section 6 of the record), drc and
routing on the three met5 spacing misses, antenna on 16 nets, and
electrical on 16 slew pins a mode up to 0.78 ns. The run before, r10s
(flow of commit 9205b03), read SIGNOFF OPEN with 23 passed
(runs/r10_fix.rst). The GDS and hand-off views in build/flow are run
r11's, and every stage of run r11 ran through `make` from committed files;
the figures below name the run and commit that gave them.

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
| Setup and hold, flow's reading of the final database | >= 0 | setup +0.041, hold +0.058; r10: -0.098, +0.025 | r11 6_report, 0ae165e |
| Setup and hold, sign-off (every mode and corner) | >= 0 | setup +0.041, hold +0.025; an estimate where SRAM paths count; r10s: -0.098, +0.023 | r11s, 0ae165e |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | sign-off's clocks and electrical checks pass; 0.527 ns at the slow corner, 212 network pins over 0.35 ns (own check; 229 in r10) | r11s, 0ae165e |
| Clock skew, stk_clk | not specified | sink arrivals 3.310 to 4.339 ns at ss_100C_1v60 in sign-off's timing facts (r10s: skew 1.008 ns); insertion 3.110 to 4.853 ns (own check) | r11s, 0ae165e |
| Global-route overflow | 0 | 703, in gcells straddling the SRAM faces | r11 5_1_grt, cb7bb31 (as r08) |
| Detailed routing violations | 0 | 1 after the fix stage (a met5 trunk short; sign-off's checker: 4, with 3 met5 spacing misses); 28 after detailed routing, 0 after the ECO | r11 and r11s, 0ae165e |
| Nets with cells in two gaps of a macro column | 0 | 0 | r08 3_place and 4_cts, def92d1 |
| Antenna violations | 0 | 16 nets (40 in r10s) | r11s, 0ae165e |
| Kit DRC deck | 0 markers | 3 (m5.2, a data net beside a trunk net on met5 over g_ob[1]); 2 in r10s | r11s, 0ae165e |
| LVS | clean | 1 short (two trunk nets on met5 over g_ob[1]); r10s: 2 shorts | r11s, 0ae165e |
| Slew and capacitance, ss_100C_1v60 | none over | 16 slew pins a mode (worst 0.7765 ns, on two nets), no capacitance miss; r10s: 6 slew pins a mode (0.856 ns) | r11s, 0ae165e |
| Static IR drop | <= 3% per rail | 0.64% at worst, 11.6 mV (an estimate: SRAM power from Liberty only) | r11s, 0ae165e |
| Power (typical) | not specified | 126.4 mW (an estimate) | r11s, 0ae165e |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba; r11s |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba; r11s |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,546 synthesized (ROTATORS = 1) | r11s, 0ae165e |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r08 |
| Trunk wire on met4/met5 at double width | 100% | 76.00% (135 trunk nets); r10: 81.00% | r11 final database, own check |
| Data signals no higher than met4 | none above | 48 nets with 230 shapes above met4; r10: 45 and 191 | r11 final database, own check |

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
- In the whole sign-off runs r11s and r11b, 24 checks pass: lock, design, bench,
  size, coverage, structure, mutants, equiv, crossings, gatesim,
  placement, grid, macros, parasitics, slack, corners, power,
  constrained, clocks, exceptions, sdc, rtl, ir and goals.
- Setup and hold met in both modes at every corner in sign-off (run r11s:
  +0.041 ns and +0.025 ns; an estimate where SRAM paths count).
- Every net routed whole with full parasitics (runs r09s to r11s), since
  the ECO's and the fix stage's routers route the trunk nets afresh.
- No capacitance miss (runs r10s and r11s): SRAM outputs near their limit
  are buffered by the fix stage.
- No router violation at an SRAM face (run r11): the met5 straps stand
  15.78 um or more from every face.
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
  with the own checks beside it (runs r06s to r11b; 52 minutes of
  sign-off in run r11s); runs/signoff.csv holds run r11s's figures, which
  run r11b read again.
- Hand-off views (`make views`): Liberty at ss_100C_1v60 and ff_n40C_1v95,
  each written in a session of its own, abstract LEF, the functional
  constraints written out resolved, netlist, parasitics and GDS
  (doc/integration.rst).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, and the floorplan and
  scan check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- drc, routing and lvs (runs r11s and r11b): one met5 short of the trunk nets
  clknet_6_55_0 and clknet_6_54_0 over g_ob[1], which the fix stage's
  router left after the ECO's router had cleared it (a second round of
  the router cleared it in a scratch trial; the flow runs one round), and
  three met5 spacing misses (three m5.2 deck markers) of clknet_6_55_0 with
  the data net net28950. The drc row was missing in run r11s, which
  therefore read SIGNOFF FAIL; run r11b, with the row, read SIGNOFF OPEN.
- antenna (run r11s): 16 nets, among them one SRAM input buffer's input
  and two SRAM inputs that the check had not named before the fix stage's
  reroute; the stage runs one round.
- electrical (run r11s): 16 slew pins a mode over 0.75 ns, worst 0.7765
  ns, on a net that carries nine of the fix stage's diodes and on one
  delay cell's net.
- Clock slew at the slow corner: 212 clock network pins over 0.35 ns, worst
  0.527 ns at the ras_clk mux output, and stk_clk insertion 3.11 to 4.85
  ns (own check, run r11): long leaf wires of the macro and gated trees.
  repair_clock_nets after the tree read 97 to 173 pins over but 5.4 to
  11.4 ns of insertion in scratch trials (runs/r11_route.rst, section 2).
- 703 global-route overflow at the SRAM faces (runs r08 and r11).
- Trunk wire on met4/met5 at double width (76.00%) and data nets above met4
  (48), run r11.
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

`bash .ci/run` took 12 minutes in a fresh clone on this machine (commit a1fca94), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
