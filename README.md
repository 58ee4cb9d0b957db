# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r20](runs/r20_final.png)

The block is **not signed off**. The last whole sign-off, run r20s (`make
signoff` on run r20's layout, flow of commit 14c2ecc, views committed at
01a85fa; runs/r20_route.rst, section 6), reads SIGNOFF FAIL with 24 checks
passed, and each miss is under its row in signoff/pending:

- routing and drc: 2 met5 spacing markers between two clock trunks (1.0
  um apart where 1.6 um is needed), left by the trunk stage of run r17
  that runs r18 and r20 reuse; no violation between a trunk and a signal
  (run r18: 61), since fixed trunks are now obstructions at their drawn
  size while later routers run;
- slack: one shift-mode output path, scan_en to scan_out[7], -0.232 ns at
  ss_100C_1v60 through the 500 um repeaters of the global-route repair;
  functional mode meets setup and hold at every corner (flow's reading
  setup +0.080 ns, hold +0.100 ns; sign-off's worst hold +0.054 ns);
- clocks: stk_clk port-register skew 0.646 ns against 0.5 and a
  typical-corner clock slew of 153.5 ps against 150 ps at 38 pins, both
  from the ECO's clock buffers that brought every clock pin under 0.35 ns;
- electrical: the ras_clk multiplexer's select pin at 0.7997 ns against
  0.75 (run r18: 51 pins);
- antenna: one net on a buf_2 input, on met1 (run r18: 2);
- record: runs/signoff.csv still holds run r12s's figures (the release run
  writes it).

LVS, power (138.25 mW, an estimate), IR drop (0.67%), gate-level
simulation, equivalence, RTL match, crossings, mutants, the goals and the
rebuilt views pass. The own checks pass for scan shift, reset X, the clock
tree (every clock network pin at most 0.35 ns, both corners and modes) and
the floorplan; the routing layer check reads no data net above met4 but a
trunk figure of 95.70%, and the context check misses on the reset pins
(the models hold only the synchronizer's recovery path) and by 1 ps on one
hold figure.

The flow changes of this round (commits 4d9662f to f898dae): obstructions
over the fixed trunks while later routers run; reset pins' recovery arcs
in the views; a buffer beside each SRAM input with a far driver, so that
no SRAM input stays over the antenna ratio; ECO clock buffers on long leaf
nets; a third fix round; and, for the next run, cells with an input over
the antenna ratio sized up, long nets from a strongest buffer split, and
repeaters from 1,500 um. Run r21 runs branch grouped-trunks-2 (trunks
routed in groups, each later group round the earlier ones' obstructions,
trunk pairs too close drawn again, and a net that reaches a clock gate
given the trunk rule, as the specification's trunks run to the last buffer
level above the flops) from the tree stage: its trunk stage ended with one
met5 pair too close (run r19's with 34) and its global routing without
overflow at setup -0.772 ns; its detailed routing stops at this landing
(runs/r20_route.rst, section 7). The figures below name the run and commit
that gave them.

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
timing is the flat timing of the block. Run r20 (flow of commit 14c2ecc, from
run r17's trunk stage) is the latest complete layout and run r20s its whole
sign-off; run r12s (commit 681ec18) is the earlier one.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.560 (r12's placement: -0.349) | r15 3_place, 272a4b3 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | setup -0.324, hold +0.098 | r15 4_cts, 272a4b3 |
| Setup and hold, global-route parasitics, after repair | >= 0 | setup -0.909 (TNS -60.77), hold +0.102; run r21 -0.772 with repeaters from 1,500 um | r20 5_1_grt, 14c2ecc; r21, dfe3523 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | 47 of 48 items: shift-mode output path scan_en to scan_out[7] -0.232; functional mode passes at every corner (flow's reading setup +0.080, hold +0.100; sign-off's worst hold +0.054); an estimate where SRAM paths count | r20s, 01a85fa |
| Clock transition, every clock network pin, slow corner | <= 0.35 ns | every pin at most 0.35 ns at both corners in both modes (run r18: 3 gate inputs at 0.354 ns); sign-off's typical-corner clock slew: 38 pins at up to 153.5 ps against 150 ps | r20 final database, 14c2ecc; own check; r20s |
| Clock insertion and skew, stk_clk, slow corner | not specified (aims: skew < 0.5 ns) | insertion 3.007 to 4.060 ns, skew 1.053 ns (run r18: 3.010 to 3.754, 0.745); port-register skew in sign-off 0.646 ns against 0.5; ras_clk 3.212 to 3.542 ns, skew 0.330 ns | r20 final database, 14c2ecc; own check; r20s |
| Trunk wire on met4/met5 at double width | 100% | 95.70% on the final database (the trunk wires equal run r18's, 96.86%; two upper-level nets that fed clock gates now count as trunks routed as signals); 100.00% after trial t18's grouped trunk stage; 76.29% in run r12 | r20 final database, 14c2ecc; own check |
| Data signals no higher than met4 | none above | 0 data nets above met4 (run r12's: 45 nets) | r20 final database, 14c2ecc; own check |
| Global-route overflow before detailed routing | 0 | 0 (207 in trial t15 with the macros off the gcell grid; 703 in run r11) | r20 and r21 5_1_grt |
| Detailed routing violations | 0 | 0 in every router of the flow; sign-off's routing check: 2 met5 spacing markers between two trunks, none between a trunk and a signal (run r18: 61) | r20 and r20s |
| Antenna violations | 0 | 1 net (place28976/A on met1, 502.81 against 400); no SRAM input (run r18: 2 nets) | r20s, 01a85fa |
| Kit DRC deck | 0 markers | 2 (m5.2, the same two trunk places) | r20s, 01a85fa |
| LVS | clean | clean (10 of 10, the SRAMs black boxes) | r20s, 01a85fa |
| Slew and capacitance, ss_100C_1v60 | none over | 1 pin (the ras_clk multiplexer's select, 0.7997 ns against 0.75); run r18: 51 pins and one flop output | r20s, 01a85fa |
| Static IR drop | <= 3% per rail | 0.67% at worst, 12.0 mV (an estimate: SRAM power from Liberty only) | r20s, 01a85fa |
| Power (typical) | not specified | 138.25 mW (an estimate) | r20s, 01a85fa |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 79c19f5 |
| Join latency | <= 24 cycles | 23 | bench workload, 79c19f5 |
| Round join or cap | ceil(points / ROTATORS) extra cycles, no more | -0.184 cycles per item over that in the joins run, -0.400 in the caps run (ROTATORS = 1) | bench, 79c19f5 |
| Dash boundary | 1 extra cycle, no more | -0.060 cycles per boundary over that | bench dashes, 79c19f5 |
| Geometry of the strips | inside the exact stroke | 139 of 139 cases (2 overdraws before commit 79c19f5) | model/check_geometry.py, 79c19f5 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 107,000 synthesized, 102,449 logic cells, 8,772 flops (ROTATORS = 1) | r20s, 01a85fa |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | r20s, 01a85fa |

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
  equivalence and the RTL match pass on run r20's netlist (r20s).
- The model's geometry check passes every case.
- Clock transition: every clock network pin of run r20's routed trees at
  most 0.35 ns at both corners in both modes (own check).
- No data wire above met4, and global routing without overflow (runs r15 to
  r21).
- No spacing violation between a trunk and a signal in sign-off, and no
  SRAM input over the antenna ratio or the slew limit (run r20s).
- Hand-off views of run r20's final database in views/ (Liberty for late
  and early paths at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the
  derates, the reset pins' recovery arcs included; abstract LEF with
  antenna areas; resolved constraints of both modes), equal to the rebuilt
  ones by sign-off's rebuilt check; netlists, GDS and parasitics stay build
  products.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, and the trunk wire
  rewrite (`make check-own-bad`; branch grouped-trunks-2 adds the trunk
  spacing check's bad input).

Open (each is listed in signoff/pending):

- Sign-off of run r20 (r20s): routing and drc (2 met5 markers between two
  trunks), slack (one shift-mode output path, -0.232 ns), clocks (port
  skew 0.646 ns, typical-corner clock slew 153.5 ps), electrical (one
  select pin at 0.7997 ns), antenna (one net on met1) and record. The
  fixes for the next run are committed (commits 1e9b478 and f898dae on
  main; the grouped trunk stage and the trunk rule on gate nets on branch
  grouped-trunks-2, commits f12fa9e and 0a47097) but no layout has them
  yet; run r21 stops in detailed routing at this landing.
- Trunk figure 95.70% on run r20's final database against 100%: the
  grouped trunk stage, not yet merged into main, takes it on in run r21.
- stk_clk skew 1.053 ns on run r20's trees (0.745 ns before its ECO's clock
  buffers), against an aim of 0.5 ns: the tree builder's equal stage count
  leaves the leaf nets 0.7 ns apart; not yet addressed.
- The context check: the reset pins' setup in the parent reads up to
  0.502 ns above the flat timing's, whose worst path ends at an unclocked
  multiplexer input, and one hold figure differs by 21 ps against 20.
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

`bash .ci/run` took 16 minutes in a fresh clone on this machine (commit f898dae), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
