# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r12](runs/r12_final.png)

The block is **not signed off**: one antenna net is open. The last whole
sign-off, run r12s (`make signoff` on run r12's layout at commit 681ec18;
runs/r12_fix.rst, section 3), read SIGNOFF OPEN with 28 checks passed and
one open under its row in signoff/pending: antenna, on the net
ab0_rdata[21] (met1 side-area ratio 420.17 against 400 at _144084_/A).
Routing, lvs, drc and electrical, open in runs r11s and r11b, pass. Run
r12 reran the fix stage and the stages after it on run r11's ECO
database, with the fix stage in two rounds (the second on the first
round's extraction), up to two routing rounds each, and stronger drivers
on nets loaded by its diodes: the router ended clean in both rounds,
sign-off read setup +0.121 ns (+0.041 ns in run r11s) and hold +0.024 ns,
no slew or capacitance miss (16 slew pins a mode in run r11s), one
antenna net (16), no DRC marker (3) and LVS clean (1 short). The runs
before it, r11s and r11b (flow of commit 0ae165e, runs/r11_route.rst),
read SIGNOFF FAIL with 24 passed (the drc row taken out) and SIGNOFF OPEN
with 24 passed. The GDS and hand-off views in build/flow are run r12's,
and every stage of run r12 ran through `make` from committed files; the
figures below name the run and commit that gave them. The own checks'
misses (clock slew at the slow corner, trunk layers, data nets on met5)
stand as in run r11.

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
| Setup and hold, flow's reading of the final database | >= 0 | setup +0.121, hold +0.058; r11: +0.041, +0.058 | r12 6_report, 681ec18 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | setup +0.121, hold +0.024; an estimate where SRAM paths count; r11s: +0.041, +0.025 | r12s, 681ec18 |
| Clock slew, every clock pin | <= 0.35 ns (sign-off: 150 ps at typical) | sign-off's clocks and electrical checks pass (136 ps at typical); 0.527 ns at the slow corner, 212 network pins over 0.35 ns (own check; as in r11) | r12s, 681ec18 |
| Clock skew, stk_clk | not specified | 1.024 ns in sign-off's figures (r10s: 1.008 ns); insertion 3.108 to 4.843 ns at ss_100C_1v60 (own check) | r12s, 681ec18 |
| Global-route overflow | 0 | 703, in gcells straddling the SRAM faces | r11 5_1_grt, cb7bb31 (as r08) |
| Detailed routing violations | 0 | 0 after both fix rounds, and 0 in sign-off's checker; r11: 1 after the fix stage (4 in sign-off's checker) | r12 and r12s, 681ec18 |
| Nets with cells in two gaps of a macro column | 0 | 0 | r08 3_place and 4_cts, def92d1 |
| Antenna violations | 0 | 1 net, ab0_rdata[21] (16 in r11s, 40 in r10s) | r12s, 681ec18 |
| Kit DRC deck | 0 markers | 0 (3 m5.2 markers in r11s) | r12s, 681ec18 |
| LVS | clean | clean (1 short in r11s) | r12s, 681ec18 |
| Slew and capacitance, ss_100C_1v60 | none over | none (r11s: 16 slew pins a mode, worst 0.7765 ns) | r12s, 681ec18 |
| Static IR drop | <= 3% per rail | 0.64% at worst, 11.6 mV (an estimate: SRAM power from Liberty only) | r12s, 681ec18 |
| Power (typical) | not specified | 126.5 mW (an estimate) | r12s, 681ec18 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 89666ba; r12s |
| Join latency | <= 24 cycles | 23 | bench workload, 89666ba; r12s |
| Round join or cap | ceil(points / ROTATORS) extra cycles | -0.184 cycles per item over that (ROTATORS = 1); -0.400 on short subpaths | bench joins and caps |
| Dash boundary | 1 extra cycle | -0.051 cycles per boundary over that | bench dashes |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 | 105,546 synthesized (ROTATORS = 1) | r12s, 681ec18 |
| Core outline at 48% | about 3:2 | 3039.68 x 2026.40 um (die 3100.40 x 2091.68) | r04 to r08 |
| Trunk wire on met4/met5 at double width | 100% | 76.29% (135 trunk nets); r11: 76.00% | r12 final database, own check |
| Data signals no higher than met4 | none above | 45 nets with 199 shapes above met4; r11: 48 and 230 | r12 final database, own check |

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
- In the whole sign-off run r12s, 28 checks pass: lock, design, bench,
  size, coverage, structure, mutants, equiv, crossings, gatesim,
  placement, grid, macros, parasitics, electrical, slack, corners, power,
  constrained, clocks, exceptions, sdc, rtl, routing, ir, lvs, drc and
  goals.
- Setup and hold met in both modes at every corner in sign-off (run r12s:
  +0.121 ns and +0.024 ns; an estimate where SRAM paths count).
- Routing, LVS and the kit's DRC deck clean (run r12s): the fix stage's
  two rounds each ended with a clean router, and no data net runs on met5
  within the spacing rule of another net.
- No slew or capacitance miss (run r12s): drivers of nets loaded by the
  fix stage's diodes are sized up, single-size cells over the limit get a
  buffer, and SRAM outputs near their limit are buffered.
- Every net routed whole with full parasitics (runs r09s to r12s), since
  the ECO's and the fix stage's routers route the trunk nets afresh.
- No router violation at an SRAM face (runs r11 and r12): the met5 straps
  stand 15.78 um or more from every face.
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
  with the own checks beside it (runs r06s to r12s; 50 minutes of
  sign-off in run r12s); runs/signoff.csv holds run r12s's figures.
- Hand-off views of run r12's final database, committed in views/ and
  compared with the built ones by sign-off's rebuilt check: Liberty models
  for late and early paths at ss_100C_1v60, tt_025C_1v80 (own nominal
  extraction) and ff_n40C_1v95 with the derates, the abstract LEF with
  antenna areas, and both modes' constraints written out resolved. The
  netlists, with and without supply pins, stay in build/flow/views with
  the GDS and parasitics, since netlists are not committed. The
  integration notes describe them.
- The block's models in a parent design agree with the flat timing at
  every port within 20 ps at every corner (`make check-context`; 18 ps at
  worst, run r12).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, and the block's models in a parent design
  (`make check-own-bad`).

Open (each is listed in signoff/pending):

- antenna (run r12s): 1 net, ab0_rdata[21], on met1 at _144084_/A
  (side-area ratio 420.17 against 400). It arose in the first fix round's
  reroute, and the diode that the second round put on it left the met1
  wire at the pin over the ratio (why was not found); 16 nets in run r11s.
  Two trials that gave the cell a stronger size with twice the gate area
  (runs r13 and r14, runs/r12_fix.rst, sections 4 and 5; flow changes not
  committed) cleared that net, but their reroutes left other misses: two
  antenna nets and a slew pin (r13), or a trunk antenna net, a hold miss
  of -0.025 ns, or two met5 spacing pairs of a data net with a trunk
  (r14's three forms). The router does not report a data wire on met5 1.0
  um from a double-width trunk wire (the rule is 1.6 um); why was not
  found, and run r12 has no such pair only by its routing.
- Clock slew at the slow corner: 212 clock network pins over 0.35 ns, worst
  0.527 ns at the ras_clk mux output, and stk_clk insertion 3.11 to 4.85
  ns (own check, runs r11 and r12): long leaf wires of the macro and gated trees.
  repair_clock_nets after the tree read 97 to 173 pins over but 5.4 to
  11.4 ns of insertion in scratch trials (runs/r11_route.rst, section 2).
- 703 global-route overflow at the SRAM faces (runs r08 and r11; run r12
  kept run r11's global routes).
- Trunk wire on met4/met5 at double width (76.29%) and data nets above met4
  (45), run r12.
- Size: about 105,000 cells (105,554 synthesized at RTL freeze, run r04,
  with the rotator count at its minimum of 1), against the specification's
  estimate of 36,000. The locked limits now plan this size and set the
  ceiling at 210,000 cells; doc/specification.rst, section 4.4, gives the
  size by unit.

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
| `make views` | the hand-off views in build/flow/views (Liberty for late and early paths at each corner, abstract LEF, resolved constraints of both modes, netlists), after a typical-corner extraction |
| `make update-views` | `make views`, then the committed views copied into views/ |
| `make check-context` | the committed models and LEF in a parent design against the flat timing at each corner |
| `make all` | everything above: GDS, final report and hand-off views |
| `make signoff` | everything to GDS, then `signoff run signoff/stk.toml` (every check, both modes, every corner) with the own checks (`make own-checks`) beside it; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make check-model` | the model's self-checks and its geometry check |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` took 12 minutes in a fresh clone on this machine (commit 525967e), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
