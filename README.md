# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Layout of run r30, the layout of this commit's RTL](runs/r30_final.png)

The block is **not signed off**. The RTL of this commit has a complete
layout, run r30, whose setup slack misses at -0.792 ns
(runs/r30_route.rst). The RTL changed after run r26 to mend three defects
(each with a bench case that fails on the earlier RTL):

- the output port kept transferring for up to three ras_clk edges after
  stk_rst_n fell, and could send a word that the reset had overwritten
  (commit 4932708: stk_rst_n clears the FIFO's read side at once);
- miter tips lay up to 367 raw units from the exact tip at limit 16
  (commits 3deb1b2, 4f69027, a20d796 and 5433322: past 90 degrees the tip
  is the meeting point of the two bodies' outer edges);
- joins behind a full output ring, round caps or round joins reached the
  banks up to 225 cycles after their beat (commits c7bfda5, 9e742d3 and
  15ca734: the window writer holds beats by the age of the records ahead).

Run r30 builds that RTL (design files of commit a24b7ee) from synthesis to
GDS and views. Its trunk stage left no trunk in a violation, and detailed
routing and the three fix rounds ended with no router violation. The
generator's multipliers are too deep for one stage: the final database
reads setup -0.792 ns (TNS -38.6) and hold +0.017 ns, and the floorplan
counts 50.2% utilization on the frozen outline. Two unmerged trials aim at
both (runs/r30_route.rst, sections 2 and 3) and need a layout of their own.

The whole sign-off of run r30, run r30s (`make signoff
SIGNOFF_FLAGS=--record` with the views of commit d1ee000 in views/), reads
SIGNOFF FAIL with 23 checks passed. Routing, the kit's DRC deck and LVS are
clean on this layout (they failed only on stale pending rows of run r26s,
since rewritten). Its misses stand in signoff/pending: slack (setup
-0.792 ns, and hold -0.161 ns in mode shift at the FIFO's output
register), antenna (6 nets), electrical (53 slow-corner slew pins, worst
at two antenna diodes) and the goal of 2.0 cycles per segment over the
workload run (2.583). The SRAM address and mask slew is within 0.15 ns
(runs/r30_route.rst, section 4).

**RTL freeze** was declared at commit 89666ba; the RTL changed after it at
commits c8ff521 and 79c19f5, each for a failing figure or check (the
implementation review, doc/design_review.rst, section 3), and at the
commits above. The frozen outline, measured by run r06 and kept since: die
3100.40 x 2091.68 um (6.485 mm2), core 3039.68 x 2026.40 um (6.160 mm2).

## Targets and measured results

Slack is at ss_100C_1v60 with the aging derate and uncertainty (setup) and at
ff_n40C_1v95 (hold), in ns. Paths that touch the SRAMs rest on the
typical-only SRAM views and are estimates. The design is flat, so the level's
timing is the flat timing of the block. Rows of the bench and the model are
of this commit's RTL. Rows of the layout are of run r30 and its sign-off r30s, on this
commit's RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | **miss**: -0.735 (TNS -58.2) | r30 3_place, a24b7ee |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | **miss**: setup -0.580 (TNS -32.0), hold +0.100 | r30 4_cts, a24b7ee |
| Setup and hold, final database (the flow's reading) | >= 0 | **miss**: setup -0.792 (TNS -38.6), hold +0.017, an estimate where SRAM paths count | r30 final, a24b7ee |
| Setup and hold, sign-off (every mode and corner) | >= 0 | **miss**: setup -0.792 (func, ss_100C_1v60, 142 endpoints), hold -0.161 (shift, ff_n40C_1v95, 5 endpoints), an estimate where SRAM paths count | r30s, a24b7ee |
| Clock transition, every clock network pin, slow corner | <= 0.35 ns | **miss**: 17 pins over at ss_100C_1v60 in both modes, worst 0.664 ns behind u_ob_read_gate (own check); the fast corner passes | r30, a24b7ee; own check |
| Clock insertion and skew, stk_clk, slow corner | not specified (aims: skew < 0.5 ns) | insertion 3.235 to 4.528 ns, skew 1.293 ns (aim missed); ras_clk skew 0.287 ns | r30, a24b7ee; own check |
| SRAM address and mask slew (addr0, addr1, wmask0), both corners and modes | <= 0.15 ns, the limit that the design keeps for them | 0.142 ns at ss_100C_1v60, 0.063 ns at ff_n40C_1v95, worst u_ab1 addr0[6] (own check check_sram_slew, an estimate: typical-only SRAM views) | r30s, a24b7ee |
| Trunk wire on met4/met5 at double width | 100% | **miss**: 99.99% by length, two stray clock shapes of 1.38 and 4.37 um (own check fails) | r30, a24b7ee |
| Data signals no higher than met4 | none above | 0 data nets above met4 | r30, a24b7ee |
| Global-route overflow before detailed routing | 0 | 0 | r30 5_1_grt, a24b7ee |
| Detailed routing violations | 0 | 0 (sign-off routing check) | r30s, a24b7ee |
| Antenna violations | 0 | **miss**: 6 nets, worst ratio 702.00 on met3 | r30s, a24b7ee |
| Kit DRC deck | 0 markers | 0 (density not checked by the deck run) | r30s, a24b7ee |
| LVS | clean | clean | r30s, a24b7ee |
| Slew and capacitance, ss_100C_1v60 | none over | **miss**: 53 slew pins, worst 2.739 ns at two antenna diodes; 2 capacitance pins, worst split58098/X 150 fF | r30s, a24b7ee |
| Static IR drop | <= 3% per rail | VPWR 0.80%, VGND 0.75% (an estimate) | r30s, a24b7ee |
| Power (typical) | not specified | 161.14 mW (an estimate) | r30s, a24b7ee |
| Sustained throughput, each segment from the beat before it | 2 cycles per segment | 2.000 | bench workload, 5433322 |
| Sustained workload, the whole workload run (goal bench_cycles_per_segment_overall) | <= 2.0 cycles per segment | **miss**: 2.583 (signoff/pending) | bench workload, 5433322 |
| Join latency | <= 24 cycles | **miss**: 25 for joins into a closing segment behind closed subpaths (joins run); 24 in the workload run, where joins into a closing segment take the whole bound, and 23 for other joins, also behind a full ring and behind round caps | bench, 4173149 |
| Round join or cap | ceil(K / min(ROTATORS, 2)) extra cycles, no more | -0.184 cycles per item over that in the joins run (ROTATORS = 1) | bench, 5433322 |
| Dash boundary | 1 extra cycle, no more | -0.060 cycles per boundary over that | bench dashes, 5433322 |
| Geometry of the strips | inside the exact stroke | 158 of 158 cases, joins near the miter limit included; worst tip error 9.47 raw units, worst distance outside the join 1.67 raw (the old arithmetic: 1,033.77) | model/check_geometry.py, 5433322 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 130,787 synthesized (run r26: 107,008) | r30 synth, a24b7ee |
| Utilization on the frozen outline, at floorplan | starting utilization 48% (the floorplan check allows 2 points) | **miss**: 50.2% (signoff/pending) | r30 1_1_floorplan, a24b7ee; CI, d1ee000 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | frozen outline |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table with the implementation review).
- The bit-exact reference model with its vectors, and the RTL of every
  unit, with the three mends above.
- The top-level testbench: nine of the twelve runs pass on the RTL
  (`signoff run signoff/stk.toml --only lock,design,bench,coverage,mutants`).
  The runs caps, dashes and joins fail on the input hold (listed under Open).
  Line and branch coverage passed and every drawn mutant was caught while
  all twelve runs passed (commit 5433322). The old RTL fails eleven of the
  twelve runs against the vectors of that commit.
- The model's geometry check passes every case.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, the trunk wire
  rewrite, the trunk spacing check with its notch search and notch fill,
  and the detour check (`make check-own-bad`, last run in full on run
  r26's layout). The SRAM slew check (scripts/check_sram_slew.tcl) fails
  on its bad input (tests/cases/bad_sram_slew.py) made from run r30's
  SPEF, run by hand.
- Routing, the kit's DRC deck and LVS of run r30 (sign-off r30s), and the
  SRAM address and mask slew within 0.15 ns on its final database.

Open (each is listed in signoff/pending):

- Setup timing of run r30: -0.792 ns on the final database. The
  generator's products are too deep for one stage. The trial on branch
  spread-timing (Booth carry-save spread, commits a702236 and 75a5fe0)
  places at -0.550 ns and needs a layout (runs/r30_route.rst, section 2).
- The other misses of sign-off r30s: hold -0.161 ns in mode shift at
  the FIFO's output register, 6 antenna nets, and 53 slow-corner slew
  pins (worst 2.739 ns at two antenna diodes), none traced yet.
- Own checks on run r30: 17 clock pins over 0.35 ns behind the output
  buffer's read gate and stk_clk skew 1.293 ns (aim 0.5 ns), two stray
  trunk shapes (99.99%), and 7 detoured nets.
- The trunk stage left trunks in a violation on run r26's trees after
  drawing them again, and none on run r30's.
- The goal bench_cycles_per_segment_overall: 2.583 against 2.0. A
  miter_limit waits 23 cycles for its divider, and a schedule of the
  workload with one beat taken a cycle and one segment issued per two
  cycles gives 2.049 at best.
- The utilization on the frozen outline, 50.2% against 48% with 2 points
  allowed, so CI's floorplan check fails. The miter arithmetic grew the
  join and cap generator by 23,729 cells. The trial on branch
  area-recovery (commits dfe86d0, f36cf83 and 2de09b2) reaches 49.7% with
  the same bench figures and needs a layout (runs/r30_route.rst, section 3).
- Weaknesses found by the bench: runs of subpaths under about six vertices
  stay slower than the two-cycle segment rate.
- The input hold fails three bench runs (signoff/pending). A solid miter or
  bevel subpath behind square or round caps, dashed subpaths or round joins
  is held until that work is finished and takes 7 to 20 cycles more than the
  throughput table gives, one behind a closing miter fan takes one cycle
  more, and joins into a closing segment behind closed subpaths are written
  25 cycles after their beat. Coverage and mutants are not measured while
  these runs fail.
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

`bash .ci/run` took 12 minutes in a fresh clone on this machine (commit 32011fb) and failed on one check, the floorplan utilization (50.2%, listed above); every other step passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
