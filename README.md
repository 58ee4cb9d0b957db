# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Layout of run r31, the RTL of commit 4e4afe9](runs/r31_final.png)

The block is **not signed off**, and the RTL of this commit has **no
complete layout**. The last complete layout is run r31, which builds the
RTL of commit 4e4afe9 to GDS and views (runs/r31_route.rst). Since then
the window writer's input hold was rebuilt (commits bf90aff to 8e38578,
merged at 0186180 and d0a35ff), so run r31's figures are not figures of
this commit's RTL. Run r32 builds this commit's RTL from synthesis and had
not finished when this commit was made.

The RTL changed after run r26 to mend these defects, each with a bench
case that fails on the earlier RTL:

- the output port kept transferring for up to three ras_clk edges after
  stk_rst_n fell, and could send a word that the reset had overwritten
  (commit 4932708: stk_rst_n clears the FIFO's read side at once);
- miter tips lay up to 367 raw units from the exact tip at limit 16
  (commits 3deb1b2, 4f69027, a20d796 and 5433322: past 90 degrees the tip
  is the meeting point of the two bodies' outer edges);
- joins behind a full output ring, round caps or round joins reached the
  banks up to 225 cycles after their beat (commits c7bfda5, 9e742d3 and
  15ca734);
- that hold then cost 18 to 20 cycles a subpath behind square or round caps
  and dashed subpaths, 3 cycles instead of 2 for a closing miter fan, and
  let the join before a closing segment reach the banks 25 cycles after
  the last vertex (commits bf90aff to 8e38578: the window writer counts the
  sequencer cycles of the records ahead and takes a beat only when its
  segment would find the sequencer free).

Behind round-joined subpaths the hold still waits for the earlier
subpath's end, and the bench's joins run fails on it (listed below).

The whole sign-off of run r31, run r31s (`make signoff
SIGNOFF_FLAGS=--record` in a checkout of commit 3286eef with run r31's
views), reads SIGNOFF FAIL with 24 checks passed. Hold, antenna, the kit's
DRC deck, IR drop and every clock check pass. Routing and LVS fail on
three trunks of the output buffer's gated trees, which the trunk stage's
own reports had shown and no later stage reroutes. Commit 15bc029 gives
such trunks to the signal router, and trial t31b, which runs it on run
r31's trees through detailed routing, passes sign-off's routing check
(runs/r31_route.rst, section 8). The other misses are setup (-0.585 ns at
the generator's stage 1 products), 34 slow-corner slew pins and the goal
of 2.0 cycles per segment over the workload run (2.583).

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
of this commit's RTL. Rows of the layout are of run r31 and its sign-off
r31s, on the RTL of commit 4e4afe9, not on this commit's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | **miss**: -1.46 (TNS -17.5), at the sequencer's status into the window writer, a path that this commit's RTL no longer has | r31 3_place, 4e4afe9 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | **miss**: setup -0.439 (TNS -1.07), hold +0.100 | r31 4_cts, 4e4afe9 |
| Setup and hold, final database (the flow's reading) | >= 0 | **miss**: setup -0.585 (TNS -5.79), hold +0.046, an estimate where SRAM paths count | r31 final, 4e4afe9 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | **miss**: setup -0.585 (func, ss_100C_1v60, 32 endpoints, generator stage 1 products); hold +0.037 (func) and +0.042 (shift) at ff_n40C_1v95, an estimate where SRAM paths count | r31s, 4e4afe9 |
| Clock transition, every clock network pin | <= 0.35 ns | 0 pins over, both corners and modes (own check) | r31, 4e4afe9; own check |
| Clock insertion and skew, stk_clk, slow corner | not specified (aim: skew < 0.5 ns) | insertion 3.287 to 4.004 ns, skew 0.717 ns (aim missed); ras_clk skew 0.190 ns | r31, 4e4afe9; own check |
| SRAM address and mask slew (addr0, addr1, wmask0), both corners and modes | <= 0.15 ns, the limit that the design keeps for them | 0.136 ns at ss_100C_1v60, 0.061 ns at ff_n40C_1v95, worst g_ob[1] addr0[6] (own check check_sram_slew, run by make signoff; an estimate: typical-only SRAM views) | r31s, 4e4afe9 |
| Trunk wire on met4/met5 at double width | 100% | **miss**: 99.99% by length, two stray clock shapes of 3.22 and 3.45 um (own check fails) | r31, 4e4afe9 |
| Data signals no higher than met4 | none above | 0 data nets above met4 | r31, 4e4afe9 |
| Global-route overflow before detailed routing | 0 | 0 | r31 5_1_grt, 4e4afe9 |
| Detailed routing violations | 0 | **miss**: 5 markers on three trunks (sign-off routing check); the router itself ended with 0 | r31s, 4e4afe9 |
| Antenna violations | 0 | 0 | r31s, 4e4afe9 |
| Kit DRC deck | 0 markers | 0 (density not checked by the deck run) | r31s, 4e4afe9 |
| LVS | clean | **miss**: two shorts on the same trunks | r31s, 4e4afe9 |
| Slew and capacitance, ss_100C_1v60 | none over | **miss**: 34 slew pins, worst 1.025 ns at a placement buffer's net; 0 capacitance pins | r31s, 4e4afe9 |
| Static IR drop | <= 3% per rail | VPWR 0.80%, VGND 0.75% (an estimate) | r31s, 4e4afe9 |
| Power (typical) | not specified | 155.10 mW (an estimate) | r31s, 4e4afe9 |
| Sustained throughput, each segment from the beat before it | 2 cycles per segment | 2.000 | bench workload, d0a35ff |
| Sustained workload, the whole workload run (goal bench_cycles_per_segment_overall) | <= 2.0 cycles per segment | **miss**: 2.583 (signoff/pending) | bench workload, d0a35ff |
| Join latency | <= 24 cycles | 24, the join before a closing segment, whose last vertex completes it two cycles after other joins; behind a full ring, caps, closing fans and dashed subpaths too | bench, d0a35ff |
| Solid subpaths behind caps, dashes and closing fans | the throughput table, no extra cycle | 0 cycles over in every window of the caps and dashes runs and the closing-fan window | bench, d0a35ff |
| Solid subpaths behind round joins | the throughput table, no extra cycle | **miss**: 234 cycles against 204 in the joins run (signoff/pending) | bench joins, d0a35ff |
| Round join or cap | ceil(K / min(ROTATORS, 2)) extra cycles, no more | -0.400 cycles per item over that in the caps run (ROTATORS = 1); the joins run's figure is not read while it fails | bench, d0a35ff |
| Dash boundary | 1 extra cycle, no more | -0.077 cycles per boundary over that | bench dashes, d0a35ff |
| Geometry of the strips | inside the exact stroke | 158 of 158 cases, joins near the miter limit included; worst tip error 9.47 raw units, worst distance outside the join 1.67 raw | model/check_geometry.py, 5433322 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 123,010 synthesized | r31 synth, 4e4afe9 |
| Utilization on the frozen outline, at floorplan | starting utilization 48% (the floorplan check allows 2 points) | 49.6% (r31, and CI's floorplan check on commit 7d67ef1, which passes) | r31 1_1_floorplan, 4e4afe9; CI, 7d67ef1 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | frozen outline |

## What is closed and what is open

Closed:

- The specification documents in doc/ (datasheet, interface, datapath,
  integration notes, review table with the implementation review).
- The bit-exact reference model with its vectors, and the RTL of every
  unit, with the mends above.
- The top-level testbench: eleven of the twelve runs pass on this commit's
  RTL (`signoff run signoff/stk.toml --only
  lock,design,bench,coverage,mutants`). The joins run fails on the window
  behind round-joined subpaths, so coverage and mutants are not measured
  on this RTL; they passed on the RTL and vectors of commit 4e4afe9
  (sign-off r31s). The new windows and the joins before a closing segment
  fail on the RTL of commit 4e4afe9.
- The model's geometry check passes every case.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, the trunk wire
  rewrite, the trunk spacing check with its notch search and notch fill,
  the detour check (`make check-own-bad`, last run in full on run r26's
  layout), and the SRAM slew check (its bad input
  tests/cases/bad_sram_slew.py, from run r30's SPEF, run by hand).
- On run r31: hold in both modes, antenna, the kit's DRC deck, IR drop,
  clock slew, SRAM address and mask slew, and the views' context check.

Open (each is listed in signoff/pending):

- A layout of this commit's RTL (run r32, from synthesis) and its
  sign-off.
- Setup timing: -0.585 ns on run r31 at the generator's stage 1 products.
- Routing and LVS of run r31: three trunks of the output buffer's gated
  trees, left in a violation by the trunk stage. Commit 15bc029 gives
  them to the signal router; trial t31b's routed database passes the
  routing check, and no layout carries it to a whole sign-off yet.
- 34 slow-corner slew pins on run r31, worst 1.025 ns, not traced.
- Own checks on run r31: two stray trunk shapes (99.99%), 2 detoured nets,
  stk_clk skew 0.717 ns against the aim of 0.5 ns.
- The window behind round-joined subpaths: the arc count of a round join
  is known only in the sequencer, so the next covered subpath waits for
  the round-joined subpath's end (15 cycles a bevelled subpath in the
  joins run).
- The goal bench_cycles_per_segment_overall: 2.583 against 2.0. A
  miter_limit waits 23 cycles for its divider, and a schedule of the
  workload with one beat taken a cycle and one segment issued per two
  cycles gives 2.049 at best.
- Weaknesses found by probes and reasoning, not by a failing test:
  - the hold's count of sequencer cycles over-counts the pieces of long
    dashed segments and its 12 bits wrap (seen in the dashes run and in
    random streams); after a wrap the count lies below the real work, which
    can let a covered beat through early;
  - the window writer's deepest path reads 8.93 ns in a logic-only timing
    of the synthesized netlist at ss_100C_1v60, against 9.13 ns for the
    generator's products, so it may join the worst paths once placed;
  - runs of subpaths under about six vertices stay slower than the
    two-cycle segment rate;
  - the shift-mode clock tap takes a driver within 400 um of the test
    clock multiplexer, which left the ras_clk tree about 0.7 ns late in
    mode shift in run r31 (201 hold buffers);
  - the bench times joins before a closing segment with the longest drain
    seen (117.3 ns) and other joins with the shortest (102.9 ns).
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

`bash .ci/run` took 11 minutes in a fresh clone on three cores of this machine (commit 7d67ef1) and passed: the bench and its coverage and mutant checks read OPEN, every miss under its pending row (the joins run), and the flow, the early sign-off and the floorplan check passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
