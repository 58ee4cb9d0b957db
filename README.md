# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Layout of run r32, the RTL of commit d0a35ff](runs/r32_final.png)

The block is **not signed off**, and the RTL of this commit has **no
complete layout** yet. Its RTL is that of commit 856a6d0 with two changes:
the window writer's arc bound counts a round join's arc points to within
a narrower band short of each arc step (commit 9e9a4be), and the dash
walker keeps the head of its output buffer in flops (commit fef1a91).
Run r37 lays out this RTL from a clean clone with `make signoff`, build
folder /var/cache/stk-build-r37 (runs/r37_route.rst, picture
runs/r37_route.png). Its trunk stage ended after two rounds with no trunk
left to the signal router, global routing with overflow 0 and setup
-2.003 ns, detailed routing with 0 violations, and its ECO stage's repair
at setup -1.025 ns, which the extraction of its rerouted database confirms
(-1.033 ns, hold -0.026 ns). Its final database reads setup -1.038 ns (TNS
-17.5) and hold +0.100 ns, and its GDS is written (runs/r37_final.png).
Its views and whole sign-off were running when this was written. A
stopped trunk stage now goes on from its state file when make runs it
again with unchanged inputs (commit 3f4c1e0).

Run r35, the last layout of the RTL of commit 856a6d0, reached its first
fix stage (setup -2.421 ns on the extraction of its ECO's rerouted
database) and its build folder was then lost with its machine, so it will
not finish (runs/r35_route.rst). On commit c5ab5e2 `make signoff` had
stopped in global routing with ODB-0373; run r35 passed that stage with
the flow of commit 494b0ac. The setup path that the layouts of this RTL
miss runs from the window writer's queue pointers to in_ready_q through
about 40 levels of logic, and run r36's tree stage shows where it loses
time: the window writer stands south of its input port, its path crosses
about 1,000 um with 11 placement buffers, and 4.8 ns go to placement and
wire (runs/r37_route.rst, section 1). A cycle-exact rewrite of that logic
(commit 723741e) gains 0.4 ns without wires but takes the floorplan to
50.1% utilization, over the check's 48% plus 2 points, so it is left out.

The last complete layout is run r32, which builds the RTL of commit
d0a35ff to GDS and views (runs/r32_route.rst). Its figures below are
figures of that RTL, not of this commit's.

The whole sign-off of run r32, run r32s (`make signoff
SIGNOFF_FLAGS=--record` in a checkout of commit 47b28b6, whose RTL,
constraints and flow are those of commit d0a35ff), reads SIGNOFF FAIL with
21 checks passed. Routing, LVS, antenna, the kit's DRC deck, slew and
capacitance, IR drop and every check of the clocks pass; routing, LVS and
the electrical check are failed only by their stale pending rows. It misses
setup by 0.002 ns at one endpoint of the generator's stage 1 products and
hold in mode shift by 0.018 ns at two FIFO read paths, and the gate-level
joins run fails as the RTL bench did on that RTL. The flow of this commit
repairs shift hold on the routed database (stage 5_6_shift, trial t32:
+0.051 ns on run r32's database) and gives every clock star wire over
700 um a repeater (trial t32c), for the trunk that run r32 drew 1,685 um
long.

**RTL freeze** was declared at commit 89666ba. The RTL has changed since
for failing figures and checks (the implementation review,
doc/design_review.rst, section 3). The frozen outline, measured by run r06
and kept since: die 3100.40 x 2091.68 um (6.485 mm2), core
3039.68 x 2026.40 um (6.160 mm2).

## Targets and measured results

Slack is at ss_100C_1v60 with the aging derate and uncertainty (setup) and at
ff_n40C_1v95 (hold), in ns. Paths that touch the SRAMs rest on the
typical-only SRAM views and are estimates. The design is flat, so the level's
timing is the flat timing of the block. Rows of the bench and the model are
of this commit's RTL. Rows of the layout are of run r32 and its sign-off
r32s, on the RTL of commit d0a35ff, not on this commit's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | **miss**: -0.752 (TNS -28.5) | r32 3_place, d0a35ff |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | **miss**: setup -0.481 (TNS -3.49), hold +0.100 | r32 4_cts, d0a35ff |
| Setup and hold, clock trees built, this commit's RTL | >= 0 | **miss**: setup -1.041 (TNS -23.7), hold +0.100 | r37 4_cts, 64b1166 |
| Setup and hold, final database, this commit's RTL (the flow's reading) | >= 0 | **miss**: setup -1.038 (TNS -17.5, u_dash_walker.out_head to u_join_cap.s1_xx_low[23]), hold +0.100 | r37 final, 64b1166 |
| Setup and hold, final database (the flow's reading) | >= 0 | **miss**: setup -0.002 (TNS -0.002), hold +0.099, an estimate where SRAM paths count | r32 final, d0a35ff |
| Setup and hold, sign-off (every mode and corner) | >= 0 | **miss**: setup -0.002 (func, ss_100C_1v60, 1 endpoint, a generator stage 1 product); hold -0.018 (shift, ff_n40C_1v95, 2 FIFO read paths), func hold passes; an estimate where SRAM paths count | r32s, d0a35ff |
| Clock transition, every clock network pin | <= 0.35 ns | **miss**: 12 pins, worst 0.567 ns, on one trunk drawn 1,685 um long (own check); sign-off's clock checks pass | r32, d0a35ff; own check |
| Clock insertion and skew, stk_clk, slow corner | not specified (aim: skew < 0.5 ns) | insertion 3.254 to 4.148 ns, skew 0.894 ns (aim missed); ras_clk skew 0.205 ns | r32, d0a35ff; own check |
| SRAM address and mask slew (addr0, addr1, wmask0), both corners and modes | <= 0.15 ns, the limit that the design keeps for them | 0.144 ns at ss_100C_1v60, 0.066 ns at ff_n40C_1v95, worst g_ob[0] addr1[0] (own check check_sram_slew, run by make signoff; an estimate: typical-only SRAM views) | r32s, d0a35ff |
| Trunk wire on met4/met5 at double width | 100% | **miss**: 99.99% by length, 7 shapes of two clock nets on met3 (own check fails) | r32, d0a35ff |
| Data signals no higher than met4 | none above | 0 data nets above met4 | r32, d0a35ff |
| Global-route overflow before detailed routing | 0 | 0 | r32 5_1_grt, d0a35ff |
| Detailed routing violations | 0 | 0 (sign-off routing check) | r32s, d0a35ff |
| Antenna violations | 0 | 0 | r32s, d0a35ff |
| Kit DRC deck | 0 markers | 0 (density not checked by the deck run) | r32s, d0a35ff |
| LVS | clean | clean | r32s, d0a35ff |
| Slew and capacitance, ss_100C_1v60 | none over | none over | r32s, d0a35ff |
| Static IR drop | <= 3% per rail | VPWR 0.79%, VGND 0.74% (an estimate) | r32s, d0a35ff |
| Power (typical) | not specified | 155.4 mW (an estimate) | r32s, d0a35ff |
| Sustained throughput, each segment from the beat before it | 2 cycles per segment | 2.000 | bench workload, 64b1166 |
| Sustained workload, the whole workload run (goal bench_cycles_per_segment_overall) | <= 2.0 cycles per segment | **miss**: 2.583 (signoff/pending) | bench workload, 64b1166 |
| Join latency | <= 24 cycles | 24, the join before a closing segment, whose last vertex completes it two cycles after other joins; behind a full ring, caps, round joins, closing fans and dashed subpaths too | bench, 64b1166 |
| Solid subpaths behind caps, dashes, round joins and closing fans | the throughput table, no extra cycle | 0 cycles over in every window of the caps, dashes and joins runs; **miss** in the runs thr_a, thr_b, thr_d and thr_e (interface section 6 and below) | bench, 64b1166 |
| Round join or cap | ceil(K / min(ROTATORS, 2)) extra cycles, no more | -0.184 cycles per item over that (joins run; caps run -0.400), ROTATORS = 1 | bench, 64b1166 |
| Dash boundary | 1 extra cycle, no more | -0.077 cycles per boundary over that | bench dashes, 64b1166 |
| Geometry of the strips | inside the exact stroke | 158 of 158 cases, joins near the miter limit included; worst tip error 9.47 raw units, worst distance outside the join 1.67 raw | model/check_geometry.py, 5433322 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 122,201 synthesized (3,007,159 um2) | synthesis, 64b1166 |
| Utilization on the frozen outline, at floorplan | starting utilization 48% (the floorplan check allows 2 points) | 49.8% | r37 floorplan stage, 64b1166 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | frozen outline |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table with the implementation review).
- The bit-exact reference model with its vectors, and the RTL of every
  unit.
- The top-level testbench: all twelve runs of design.json pass on this
  commit's RTL (`signoff run signoff/stk.toml --only
  lock,design,bench,coverage,mutants`: bench 16 of 16 items). Coverage
  and mutants were last judged with every run passing on commit 2627d28
  (the RTL of commit 856a6d0, lines 99.0%, branches 98.5%, mutants 29 of
  30 and 17 of 20 in control logic), and on the branches of commits
  9e9a4be and fef1a91 alone with the same figures. On this commit signoff
  draws no mutant, because the extra bench's throughput runs fail (below).
  The bench's windows behind dashed subpaths (segments shorter and much
  longer than the dash entries), behind the square caps of a wide stroke
  and behind round-joined subpaths fail on the RTL of commit 47b28b6.
- The model's geometry check passes every case.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, the trunk wire
  rewrite, the trunk spacing check with its notch search and notch fill,
  the detour check (`make check-own-bad`, last run in full on run r26's
  layout), and the SRAM slew check (its bad input
  tests/cases/bad_sram_slew.py, from run r30's SPEF, run by hand), and
  the trunk pin check before global routing's antenna repair (FLW-0069;
  seen to name clk_stk_s0_1/A on a trunk group database of run r34 with
  its trunk made do-not-touch, run by hand).
- On run r32: routing, LVS, antenna, the kit's DRC deck, slew and
  capacitance, IR drop, func hold, SRAM address and mask slew, detours and
  the views' context check.

Open (each is listed in signoff/pending):

- The whole sign-off of this commit's RTL: run r37 has its final
  database and GDS, and its views and sign-off were running when this was
  written. Its trunk stage left no trunk to the signal router, where run
  r35's left 8, but the routing layer check reads 99.52% on its ECO's
  database: the ECO's 42 clock leaf buffers behind leaf-level gates turn
  the gates' nets into trunks that it routes with the signals
  (runs/r37_route.rst, section 3).
- The output FIFO's eight gated write clocks (commit 856a6d0, for the
  floorplan's utilization), cloned at the leaf level with the three
  configuration gates, have been through the bench, the gate-level runs
  of the synthesized netlist, the floorplan check, and run r35's stages
  to its first fix stage. The scan shift and four-state reset simulations
  passed on run r35's shift stage database, run by hand; equivalence and
  sign-off have not seen them.
- Setup timing: -0.002 ns on run r32 at one generator stage 1 product. On
  this commit's RTL the window writer's path to in_ready_q reads -2.003 ns
  at run r37's global routing and -1.033 ns after its ECO, and the final
  database -1.038 ns at the generator's stage 1 products. Each fix round's
  reroute gives back 0.2 to 0.45 ns of its repair. Run r35's ECO reroute
  lost 0.95 ns that was not traced; run r37's did not.
- Shift hold on run r32 (-0.018 ns), which stage 5_6_shift repairs on the
  trial; no layout carries it to sign-off yet.
- Own checks on run r32: one clock trunk drawn 1,685 um long (12 pins
  over 0.35 ns, worst 0.567 ns), seven stray trunk shapes (99.99%), stk_clk
  skew 0.894 ns against the aim of 0.5 ns.
- The goal bench_cycles_per_segment_overall: 2.583 against 2.0. A
  miter_limit waits 23 cycles for its divider, and a schedule of the
  workload with one beat taken a cycle and one segment issued per two
  cycles gives 2.049 at best.
- Throughput misses of the table in four runs of the testbench (the
  extra bench of signoff/stk.toml with ROTATORS 1, and `make
  bench-rotators` with ROTATORS 2 and 3; interface section 6): thr_a 1,014
  cycles against 948 behind dashed subpaths with round joins, thr_b 1,032
  against 992 behind round joins with no arc point, thr_d 246 against 240
  behind the square caps of a wide stroke off the axes, and thr_e 536
  against 508 behind dashed subpaths whose segments are longer than their
  dash entries, the same with every rotator count. thr_c passes (1,648
  against 1,664 with ROTATORS 1), but the arc bound can still count a
  round join one point high where its turn lies within about 0.45 degrees
  short of an arc step (1.3 degrees at most). While these runs fail,
  signoff judges neither coverage nor mutants.
- Weaknesses found by probes and reasoning, not by a failing test:
  - the count of sequencer cycles stops at 4095 rather than wrapping;
    a probe saw it reach that value only before the mend of commit
    0466a35 (pieces ahead of an unsettled round-joined dashed end);
  - dash patterns with zero-length dashes and gaps of a few units make
    the walker step once per boundary with nothing drawn, so a long
    segment can keep in_ready low for tens of microseconds, as the table
    allows (one cycle per boundary);
  - runs of subpaths under about six vertices stay slower than the
    two-cycle segment rate;
  - the shift-mode clock tap takes a driver within 400 um of the test
    clock multiplexer, which leaves the ras_clk tree about 0.7 ns late in
    mode shift;
  - the bench times joins before a closing segment with the longest drain
    seen (117.3 ns) and other joins with the shortest (102.9 ns);
  - with ROTATORS 2 or 3 the bench grants the extra cycle of interface
    section 6 to every open subpath end with round caps, a dashed subpath
    whose caps both fall in a gap included;
  - the dash walker's output head keeps the value of its last take across
    a reset that comes after an odd number of takes, where the old buffer
    showed its first entry, so kg_* data differ while kg_valid is low
    until the next write (the unbounded equivalence check of commit
    fef1a91 holds from a reset at power-up);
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
| `make bench-rotators` | the testbench's throughput runs thr_a to thr_e and the caps run on builds with ROTATORS 2 and 3 (run by `make signoff`, not by CI while thr_a, thr_b, thr_d and thr_e fail); `make bench-rotators-bad` shows it failing on allowances one cycle short |
| `signoff run signoff/stk.toml` | the whole sign-off (needs the routed layout) |

`bash .ci/run` passed in a fresh clone with an empty HOME on three cores of this machine on commit fd830fb (15 minutes, beside a flow run on nine other cores). build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
