# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r26](runs/r26_final.png)

The block is **not signed off**. The last whole sign-off, run r26s (`make
signoff SIGNOFF_FLAGS=--record` on run r26's layout, flow of commit
9a451a4, views committed at 09e03d6; runs/r26_route.rst, section 4), reads
SIGNOFF FAIL with 24 checks passed. Its slack and clocks checks failed only
on pending rows that had nothing left under them (both pass now), and
those rows are gone. The misses, each under its row in signoff/pending:

- lvs and routing: one met1 short between VPWR and a clock trunk
  (clk_u_ob_read_gate_u_icg_s0_1_net), and one met4 spacing marker between
  two trunks 0.03 um apart; both are trunks that the trunk stage drew again
  and left. No marker at an SRAM pin, no met5 marker.
- drc: the same met4 place (1 m4.2).
- electrical: 16 pins over 0.75 ns at ss_100C_1v60, worst 1.144 ns, on a
  split buffer of the third fix round whose net is routed 1,990 um round
  an SRAM for a 482 um span, and 0.786 ns on a clkbuf_4 with six diodes.

Slack passes in every mode and corner (setup +0.072 ns, hold +0.055 ns in
sign-off), and the clocks check passes, the typical-corner clock slew
included (run r22s: 150.68 ps at 19 pins). Power 144.0 mW and IR drop
0.71% are estimates. Gate-level simulation, equivalence, the RTL match,
crossings, mutants, goals, antenna and the rebuilt views pass.

Run r25s, the same trunk and fix flow on run r22's trees (branch
trunk-redraw-groups, run in that branch's checkout), passed lvs, routing,
drc, electrical and slack, and missed only the typical-corner clock slew
(151.85 ps at 56 pins against 150 ps) on its clkbuf_8 leaves, which run
r26's trees replace. A layout with run r26's trees and a trunk stage and
fix rounds as clean as run r25's would pass every check of run r26s.

Of the own checks on run r26's final database, scan shift, reset X, the
clock tree (every clock network pin at most 0.35 ns at both corners in
both modes, now on the flow's extraction of each corner), the floorplan
and the context check (inputs within 4 ps, with buffers at the input pins)
pass. The routing layer check reads 0 data nets above met4 and a trunk
figure of 100.00% by length, but fails on the one met1 wire of the shorted
trunk; the new detour check fails on the split buffer's net. The figures
below name the run and commit that gave them.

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
timing is the flat timing of the block. Run r26 (flow of commit 9a451a4,
trees built again from run r22's placement) is the latest complete layout
and run r26s its whole sign-off; run r25s (branch trunk-redraw-groups,
commit e24059e, run r22's trees) and run r22s (commit eeb0ca5) are the ones
before.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.560 (r12's placement: -0.349) | r15 3_place, 272a4b3 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | setup -0.324, hold +0.098 | r15 4_cts, 272a4b3 |
| Setup and hold, global-route parasitics, after repair | >= 0 | setup -0.715 (TNS -48.71), hold +0.102 (run r25: -0.696, +0.112; run r22: -0.77) | r26 5_1_grt, 9a451a4 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | every item passes: setup +0.072, hold +0.055 (run r22s: -0.065 on one path); an estimate where SRAM paths count | r26s, 9a451a4 |
| Clock transition, every clock network pin, slow corner | <= 0.35 ns | every pin at most 0.35 ns at both corners in both modes on the flow's extraction of each corner (run r22 read that way: 15 pins at 0.363 ns; run r25: 15 at 0.356); sign-off's typical-corner clock slew passes (run r25s: 56 pins at up to 151.85 ps against 150) | r26 final database, 9a451a4; own check; r26s |
| Clock insertion and skew, stk_clk, slow corner | not specified (aims: skew < 0.5 ns) | insertion 3.106 to 3.939 ns, skew 0.833 ns (run r22 on the same extraction: 0.740); ras_clk 3.308 to 3.730 ns, skew 0.422 ns; port-register skew passes in sign-off; trial t22 0.284 ns on the placement estimate, setup -0.54 | r26 final database, 9a451a4; own check; r26s; t22 |
| Trunk wire on met4/met5 at double width | 100% | 100.00% by length, with one 2.4 um met1 wire of a trunk on the VPWR rail beyond 2 um of its pins (run r25: 100%, no shape off the rule; run r22: 99.97%) | r26 final database, 9a451a4; own check |
| Data signals no higher than met4 | none above | 0 data nets above met4 (run r12's: 45 nets) | r26 final database, 9a451a4; own check |
| Global-route overflow before detailed routing | 0 | 0 (207 in trial t15 with the macros off the gcell grid; 703 in run r11) | r20 to r26 5_1_grt |
| Detailed routing violations | 0 | 0 after the ECO and every fix round; sign-off's routing check: 2 markers, both on trunks (a met1 short to VPWR, a met4 pair 0.03 um apart); run r25s: none | r26, r26s |
| Antenna violations | 0 | 0 nets | r26s, 9a451a4 |
| Kit DRC deck | 0 markers | 1 (m4.2, at the trunk pair); run r25s: none | r26s, 9a451a4 |
| LVS | clean | 9 of 10: the trunk short to VPWR (run r25s: clean; the SRAMs black boxes) | r26s, 9a451a4 |
| Slew and capacitance, ss_100C_1v60 | none over | 16 pins, worst 1.144 ns, on a fix-round split buffer's net routed 1,990 um round an SRAM, and a clkbuf_4 with six diodes at 0.786 ns (run r25s: none) | r26s, 9a451a4 |
| Static IR drop | <= 3% per rail | 0.71% at worst, 12.7 mV (an estimate: SRAM power from Liberty only) | r26s, 9a451a4 |
| Power (typical) | not specified | 144.0 mW, clock tree 34.2 mW (run r25s: 137.66 mW with clkbuf_8 leaves); an estimate | r26s, 9a451a4 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 79c19f5 |
| Join latency | <= 24 cycles | 23 | bench workload, 79c19f5 |
| Round join or cap | ceil(points / ROTATORS) extra cycles, no more | -0.184 cycles per item over that in the joins run, -0.400 in the caps run (ROTATORS = 1) | bench, 79c19f5 |
| Dash boundary | 1 extra cycle, no more | -0.060 cycles per boundary over that | bench dashes, 79c19f5 |
| Geometry of the strips | inside the exact stroke | 139 of 139 cases (2 overdraws before commit 79c19f5) | model/check_geometry.py, 79c19f5 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 107,000 synthesized, 102,449 logic cells, 8,772 flops (ROTATORS = 1) | r26s, 9a451a4 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | r26s, 9a451a4 |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table with the implementation review).
- The bit-exact reference model with its vectors, and the RTL of every
  unit; the changes after RTL freeze are in commits c8ff521 and 79c19f5.
- The top-level testbench: all twelve runs pass on the RTL, line and branch
  coverage pass, and every drawn mutant is caught (`signoff run
  signoff/stk.toml --only lock,design,bench,coverage,mutants`); the round
  and dash cycle goals are met with exact figures. Gate-level simulation,
  equivalence and the RTL match pass on run r26's netlist (r26s).
- The model's geometry check passes every case.
- Timing: sign-off's slack passes in every mode and corner (r26s, and
  r25s before it).
- Clock transition: every clock network pin of run r26's routed trees at
  most 0.35 ns at both corners in both modes on the flow's extraction
  (own check), and sign-off's typical-corner clock slew (r26s).
- No data wire above met4, and global routing without overflow (runs r15 to
  r26).
- No antenna net, no SRAM input over the antenna ratio or the slew limit,
  no marker at an SRAM pin and no met5 marker (runs r25s and r26s).
- The context check of the views: every port group within 20 ps of the
  flat timing at every corner (inputs within 4 ps since the ECO buffers
  the input pins, e24059e).
- Hand-off views of run r26's final database in views/ (Liberty for late
  and early paths at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the
  derates, the reset pins' recovery arcs from the flat paths; abstract LEF
  with antenna areas; resolved constraints of both modes), equal to the
  rebuilt ones by sign-off's rebuilt check; netlists, GDS and parasitics
  stay build products. runs/signoff.csv holds run r26s's figures.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, the trunk wire
  rewrite, the trunk spacing check with its notch search and notch fill,
  and the detour check (`make check-own-bad`).

Open (each is listed in signoff/pending):

- Sign-off of run r26 (r26s): lvs and routing (a trunk's met1 wire shorted
  to the VPWR rail, two trunks 0.03 um apart on met4), drc (that met4
  place) and electrical (a fix-round split buffer whose net runs 1,990 um
  round an SRAM, 1.144 ns; a clkbuf_4 with six diodes, 0.786 ns). Both
  trunk cases are trunks that the trunk stage drew again and left (FLW-0063
  in its log); run r25's trunk stage, on run r22's trees, left none.
- Trunk figure: 100.00% by length on run r26's final database, but the
  shorted trunk's met1 wire counts as one shape off the rule, so the own
  check fails (run r25: passes).
- Detours: the split point of a fix-round split buffer fell inside an SRAM
  in runs r22 and r26, and the buffer's net was routed round the macro
  (own check scripts/report_detours.tcl fails on run r26; passes on run
  r25). Keeping the split point out of the macros is not written yet.
- stk_clk skew 0.833 ns on run r26's trees against an aim of 0.5 ns, and
  insertion 3.1 to 3.9 ns against an aim near 2 ns (datasheet section
  7.1). Trial t22 balances the trees to 0.284 ns on the placement but
  costs 0.54 ns of setup at the SRAM gates' enables.
- The fix rounds repair on estimated parasitics and can lose more on the
  reroute than they gain: a fourth round (trial p22) went from -0.065 to
  -0.753 ns through a load split behind a clkbuf_2.
- A weakness found by the bench: runs of subpaths under about six vertices
  stay slower than the two-cycle segment rate (the parity busy loop), which
  no figure of the specification measures.
- Release 1.0 waits for a closed layout, rebuilt from a clean checkout.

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

`bash .ci/run` took 14 minutes in a fresh clone on this machine (commit 549eba3), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
