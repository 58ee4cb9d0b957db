# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r18](runs/r18_final.png)

The block is **not signed off**. The last whole sign-off, run r12s (`make
signoff` on run r12's layout at commit 681ec18; runs/r12_fix.rst, section
3), read SIGNOFF OPEN with 28 checks passed and one open under its row in
signoff/pending: antenna, on the net ab0_rdata[21], whose two diodes reach
the gate's met1 wire only through met2 (runs/r15_clock.rst, section 7).
Run r12's own checks missed the clock slew limit at the slow corner (212
pins), the trunk layer rule (76.29%) and the signal layers (45 data nets on
met5), and its global routing had 703 overflow.

Since then the RTL and the flow have changed, and no later run has yet
reached sign-off. Run r15, the rebuild from synthesis, and runs r15c to
r16 after it stopped in detailed routing (pins without an access point,
then slow convergence at the channel mouths between the SRAMs); each cause
was found and fixed (runs/r16_route.rst). Run r17 (flow of commit 5c996a0,
channel mouths kept free of cells) routed in 59 minutes to 5 violations,
but its router redrew trunk wire in violations and its antenna stage left
five trunks open (runs/r17_route.rst). Run r18 (from commit dea2ceb) holds
every trunk wire FIXED through each detailed routing after the trunk
stage: its detailed routing ended clean with the trunk figure of its trunk
stage (96.86%) and no data wire above met4, its antenna stage's three
rounds took the antenna nets from 113 to 10 (all SRAM data inputs, which
the fix stage buffers), and its ECO, once a net whose global route the
repair could not read was kept out (RSZ-0074), took setup from -0.434 to
+0.039 ns in the repair's reading and ended with a clean router
(runs/r18_route.rst). Its two fix rounds ended with clean routers, and
the flow read setup +0.108 ns and hold +0.020 ns on the final database
(commit 87ef34d). Its views stage stopped on a port arc to ras_clk, so the
whole sign-off was not run; sign-off run in parts on the final database
passed placement, macros, grid, slack (48 of 48, both modes, every
corner), corners, parasitics, clocks and LVS, and missed routing (61 met4 spacing
violations between trunks and signals, 2 met5 between trunks, which the
flow's router did not report), antenna (2 nets) and electrical (51 pins
over the slew limit at the slow corner, on SRAM write-data nets). Trial
t18 routed the trunks in groups with windows apart and reached a trunk
figure of 100.00% after the trunk stage (branch grouped-trunks); run r19
runs that branch from run r17's trees and was in detailed routing at this
landing.
The RTL changes (commits c8ff521 and 79c19f5) shorten the read-back at
subpath ends and the dash walker's offset walk, and draw a join beside a
sub-segment shorter than the half-width as a fan, so that no piece is drawn
outside the exact stroke (the model's geometry check passes 139 of 139).
The bench now counts arc points and dash boundaries from the bit-exact
model and meets both cycle goals. The flow builds its own clock trees
(flow/clock_tree.tcl: 5 clock pins at 0.355 ns on run r15's placed trees,
against 212 pins up to 0.527 ns on run r12's routed ones), routes the clock
trunks first and alone on met4 and met5 and keeps them, routes every
signal on met1 to met4, puts the SRAM top faces on the global routing grid
(run r15's global routing ended without overflow, against 703 in run r11)
and keeps the frozen outline whatever the netlist's area. Run r12's layout
stays the last one with a whole sign-off, and the committed hand-off views
(views/) are its; run r18's final database (GDS built, views not) is the
latest layout. The figures below name the run and commit that gave them.

**RTL freeze** was declared at commit 89666ba; the RTL changed after it at
commits c8ff521 and 79c19f5, each for a failing figure or check (the
implementation review, doc/design_review.rst, section 3). The frozen
outline, measured by run r06 and kept since: die 3100.40 x 2091.68 um (6.485
mm2), core 3039.68 x 2026.40 um (6.160 mm2); utilization 48.2% at the
floorplan with run r15's netlist.

## Targets and measured results

Slack is at ss_100C_1v60 with the aging derate and uncertainty (setup) and at
ff_n40C_1v95 (hold), in ns. Paths that touch the SRAMs rest on the
typical-only SRAM views and are estimates. The design is flat, so the level's
timing is the flat timing of the block. Run r12 (commit 681ec18) is the last
complete layout and run r12s its sign-off; run r15 (RTL of commit 79c19f5,
flow of commits 272a4b3 and 52de33c) is the rebuild, stopped in detailed
routing; run r17 (flow of commit 5c996a0) started again from the macro
placement, and run r18 (from commit dea2ceb) goes on from its global
routing.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.560 (r12's placement: -0.349) | r15 3_place, 272a4b3 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | setup -0.324, hold +0.098 | r15 4_cts, 272a4b3 |
| Setup and hold, global-route parasitics, after repair | >= 0 | setup -0.76 (TNS -40.08), hold +0.102, on the final global routing after the repair in the session before | r17 5_1_grt, 5c996a0 |
| Setup and hold, extraction of the ECO's routed database | >= 0 | setup -0.191, hold +0.013 (the ECO repair's own reading: +0.039); the fix stage's repair read +0.013 before its reroute | r18 5_3_eco and 5_4_fix, 87ef34d |
| Setup and hold, sign-off (every mode and corner) | >= 0 | slack check passes, 48 of 48 items, both modes, every corner (run r18, sign-off in parts; the flow's reading: setup +0.108, hold +0.020); run r12s: setup +0.121, hold +0.024; an estimate where SRAM paths count | r18p, 87ef34d; r12s, 681ec18 |
| Clock transition, every clock network pin, slow corner | <= 0.35 ns | 3 pins at 0.353 to 0.354 ns (clock gate inputs) at ss_100C_1v60 in both modes on the routed trees; ff_n40C_1v95 passes (run r12, routed: 212 pins, worst 0.527 ns) | r18 final database, 87ef34d; own check |
| Clock insertion and skew, stk_clk, slow corner | not specified (aims: skew < 0.5 ns) | insertion 3.010 to 3.754 ns, skew 0.745 ns on the routed trees; ras_clk 3.204 to 3.593 ns, skew 0.388 ns (r12 routed: 3.11 to 4.84, 1.02) | r18 final database, 87ef34d; own check |
| Trunk wire on met4/met5 at double width | 100% | 96.86% on the final database, as the trunk stage left it (run r17 without the trunks held fixed: 95.73%); 100.00% after trial t18's and run r19's grouped trunk stage; 76.29% in run r12's final database | r18 final database, 87ef34d; r19 5_0_trunks, c38df0c; own check |
| Data signals no higher than met4 | none above | 0 data nets above met4 on the final database (run r12's: 45 nets) | r18 final database, 87ef34d; own check |
| Global-route overflow before detailed routing | 0 | 0 (207 in trial t15 with the macros off the gcell grid; 703 in run r11) | r17 5_1_grt, 5c996a0; runs/r17_route.rst |
| Detailed routing violations | 0 | 0 in the flow's routers through both fix rounds; sign-off's routing check on the final database: 61 met4 spacing violations between trunks and signals, 2 met5 between trunks | r18 and r18p, 87ef34d |
| Antenna violations | 0 | 2 nets (an SRAM write-data net at a buffer input, 725.52 against 400; an SRAM data input); run r12s: 1 net | r18p, 87ef34d; r12s, 681ec18 |
| Kit DRC deck | 0 markers | 0 in run r12s; run r18's was still running at this landing | r12s, 681ec18 |
| LVS | clean | clean (10 of 10, the SRAMs black boxes) | r18p, 87ef34d; r12s, 681ec18 |
| Slew and capacitance, ss_100C_1v60 | none over | 51 pins over the slew limit (worst 2.028 ns at place33248/A), 1 flop output at 452.4 fF against 341.5 fF; run r12s: none | r18p, 87ef34d; r12s, 681ec18 |
| Static IR drop | <= 3% per rail | 0.64% at worst, 11.6 mV (an estimate: SRAM power from Liberty only) | r12s, 681ec18 |
| Power (typical) | not specified | 126.5 mW (an estimate) | r12s, 681ec18 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 79c19f5 |
| Join latency | <= 24 cycles | 23 | bench workload, 79c19f5 |
| Round join or cap | ceil(points / ROTATORS) extra cycles, no more | -0.184 cycles per item over that in the joins run, -0.400 in the caps run (ROTATORS = 1) | bench, 79c19f5 |
| Dash boundary | 1 extra cycle, no more | -0.060 cycles per boundary over that | bench dashes, 79c19f5 |
| Geometry of the strips | inside the exact stroke | 139 of 139 cases (2 overdraws before commit 79c19f5) | model/check_geometry.py, 79c19f5 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 107,008 synthesized, 8,772 flops (ROTATORS = 1) | r15 synthesis, 79c19f5 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | r15 floorplan, 272a4b3 |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table with the implementation review).
- The bit-exact reference model with its vectors, and the RTL of every
  unit; the changes after RTL freeze are in commits c8ff521 and 79c19f5.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass, and every drawn mutant is caught (`signoff run
  signoff/stk.toml --only lock,design,bench,coverage,mutants`); the round
  and dash cycle goals are met with exact figures.
- The model's geometry check passes every case.
- In the whole sign-off run r12s, 28 checks pass; setup and hold met in
  both modes at every corner; routing, LVS and the kit's DRC deck clean; no
  slew or capacitance miss.
- The project's clock trees (flow/clock_tree.tcl), with the gates and the
  ras_clk multiplexer at the centre of their loads and every SRAM clock pin
  driven beside its face; the trunks routed first and kept; signals on
  met1 to met4; the SRAM top faces on the global routing grid; the frozen
  outline kept by the floorplan.
- Hand-off views of run r12's final database in views/ (Liberty for late
  and early paths at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the
  derates, abstract LEF with antenna areas, resolved constraints of both
  modes), compared with the built ones by sign-off's rebuilt check; the
  netlists, GDS and parasitics stay build products. The block's models in a
  parent design agree with the flat timing at every port within 20 ps
  (`make check-context`; 18 ps at worst, run r12).
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, and the block's models in a parent design
  (`make check-own-bad`).

Open (each is listed in signoff/pending):

- No run since r12 has a whole sign-off. Run r18's views stage stopped,
  since the timing model has setup arcs from the reset inputs that the
  port timing finds no path for (a fix that timed each clock on its own
  crashed the session and was reverted), so its views and whole sign-off
  are missing. Sign-off in parts on its final database missed routing (61
  met4 spacing violations between trunks and signals and 2 met5 between
  trunks, not reported by the flow's router), antenna (2 nets) and
  electrical (51 slew pins at the slow corner on SRAM write-data nets,
  one flop output over its capacitance limit). LVS passed; the kit's DRC
  deck was running at this landing and had not ended, and the function,
  logic and project groups were not run on it. One net (_011449_) and its
  three cells are kept out of the ECO's and fix stage's repair, which
  cannot read its global route (RSZ-0074).
- antenna (run r12s): 1 net, ab0_rdata[21]; its diodes reach the gate's
  met1 wire only through met2 (runs/r15_clock.rst, section 7).
- Clock transition at the slow corner: 3 clock gate inputs at 0.353 to
  0.354 ns on run r18's routed trees (the fast corner passes). stk_clk
  skew 0.745 ns against an aim of 0.5 ns.
- Trunk wire at double width on met4/met5: 96.86% in run r18's detailed
  routing, the rest via stacks and short runs on met1 to met3 that rise in
  a neighbouring trunk pin's window. Trial t18 routed the trunks in groups
  with windows apart and read 100.00% after the trunk stage (branch
  grouped-trunks, not merged); run r19 takes it through routing.
- Global-route overflow is 0 in runs r15 to r18, whose global routing
  stops on any; the row stays until a complete layout rests on it.
- A weakness found by the bench: runs of subpaths under about six vertices
  stay slower than the two-cycle segment rate (the parity busy loop), which
  no figure of the specification measures.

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

`bash .ci/run` took 17 minutes in a fresh clone on this machine (commit 5c996a0), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
