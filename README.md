# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Layout of run r37, the RTL of commit 64b1166](runs/r37_final.png)

The block is **not signed off**. Run r37 lays out the RTL of this commit
(that of commit 64b1166) from a clean clone to GDS and views with `make
signoff SIGNOFF_FLAGS=--record`, build folder /var/cache/stk-build-r37,
and its whole sign-off, run r37s, reads SIGNOFF FAIL with 21 checks
passed (runs/r37_route.rst, section 4). Routing, LVS, antenna, the kit's
DRC deck, IR drop, placement, crossings and the hold of both modes pass.
It misses setup by 1.038 ns at 51 endpoints, most of them the generator's
stage 1 products behind the dash walker's output head and one the window
writer's in_ready_q, data slew at 19 pins (worst 0.886 ns against 0.75
ns) and register clock slew at typical (19 pins, worst 156.3 ps against
150 ps). Its equivalence and RTL checks fail because the tree stage joined
the test clock multiplexer to a net behind the output banks' read clock
gate, so the ras_clk registers' clocks differ from the netlist's. The
trunk stage left no trunk to the signal router, but the trunk figure is
99.52%, because the ECO's clock leaf buffers behind leaf-level gates turn
42 gate nets into trunks that it routes with the signals. The testbench's
throughput runs thr_a, thr_b, thr_d and thr_e fail (interface section 6),
so signoff draws no mutants and measures no coverage. `make signoff` in a
clean clone of commit 52fdc9d with run r37's build folder, every stage up
to date, reads SIGNOFF OPEN with 23 checks passed: every failure stands on
a row of signoff/pending, so the block is still not signed off.

This commit's RTL is that of commit 856a6d0 with two changes: the window
writer's arc bound counts a round join's arc points to within a narrower
band short of each arc step (commit 9e9a4be), and the dash walker keeps
the head of its output buffer in flops (commit fef1a91). A cycle-exact
rewrite of the window writer's in_ready logic (commit 723741e) gains 0.4
ns without wires but takes the floorplan to 50.1% utilization, over the
check's 48% plus 2 points, so it is left out. Run r36's tree stage shows
where that path loses its time: the window writer stands south of its
input port and its path crosses about 1,000 um with 11 placement buffers
(runs/r37_route.rst, section 1). Run r35, the last layout of the RTL of
commit 856a6d0, lost its build folder with its machine in its first fix
stage. A stopped trunk stage now goes on from its state file when make
runs it again with unchanged inputs (commit 3f4c1e0).

The figures of the layout below are of run r37 and its sign-off r37s,
from a clean clone of commit 64b1166 through the tree stages and of
commit 2d1a6d2 from the trunk stage on; the commits after it change
records, documents, pending rows and the committed views (make
update-views of run r37), and no input of a flow stage.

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
of this commit's RTL, and rows of the layout of run r37 and its sign-off
r37s.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | **miss**: -1.733 (TNS -90.9) | r37 3_place, 64b1166 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | **miss**: setup -1.041 (TNS -23.7), hold +0.100 | r37 4_cts, 64b1166 |
| Setup and hold, final database (the flow's reading) | >= 0 | **miss**: setup -1.038 (TNS -17.5), hold +0.100, an estimate where SRAM paths count | r37 final, 64b1166 |
| Setup and hold, sign-off (every mode and corner) | >= 0 | **miss**: setup -1.038 (func, ss_100C_1v60, 51 of 20,265 endpoints, u_dash_walker.out_head[136] to u_join_cap.s1_xx_low[23]); hold +0.077 at worst (shift, ff_n40C_1v95), both modes pass; an estimate where SRAM paths count | r37s, 64b1166 |
| Clock transition, every clock network pin | <= 0.35 ns | **miss**: 11 pins, worst 0.375 ns, on one level-1 star net with five antenna diodes (own check); sign-off's register clock pins at tt_025C_1v80: 19 pins over 150 ps, worst 156.3 ps | r37, r37s, 64b1166 |
| Clock insertion and skew, stk_clk, slow corner | not specified (aim: skew < 0.5 ns) | insertion 3.382 to 4.690 ns, skew 1.308 ns (aim missed); ras_clk skew 0.191 ns | r37, 64b1166; own check |
| SRAM address and mask slew (addr0, addr1, wmask0), both corners and modes | <= 0.15 ns, the limit that the design keeps for them | 0.149 ns at ss_100C_1v60, 0.066 ns at ff_n40C_1v95, worst g_ob[2] addr0[1] (own check; an estimate: typical-only SRAM views) | r37, 64b1166 |
| Trunk wire on met4/met5 at double width | 100% | **miss**: 99.52% by length, 102 shapes on the 42 nets of leaf-level gates that the ECO gave a clock leaf buffer (own check fails); the trunk stage left no trunk to the signal router | r37, 64b1166 |
| Data signals no higher than met4 | none above | 0 data nets above met4 | r37, 64b1166 |
| Global-route overflow before detailed routing | 0 | 0 | r37 5_1_grt, 64b1166 |
| Detailed routing violations | 0 | 0 (sign-off routing check) | r37s, 64b1166 |
| Antenna violations | 0 | 0 | r37s, 64b1166 |
| Kit DRC deck | 0 markers | 0 (density not checked by the deck run) | r37s, 64b1166 |
| LVS | clean | clean (SRAMs as black boxes) | r37s, 64b1166 |
| Slew and capacitance, ss_100C_1v60 | none over | **miss**: 19 pins over the 0.75 ns slew limit, worst 0.886 ns at _184885_/A | r37s, 64b1166 |
| Equivalence of the final netlist | equal to the synthesized netlist and the RTL | **miss**: the clocks of the 187 ras_clk registers differ (test clock multiplexer joined to a gated net), and 812 registers' next states differ from the RTL | r37s, 64b1166 |
| Static IR drop | <= 3% per rail | 0.80% (an estimate) | r37s, 64b1166 |
| Power (typical) | not specified | 153.8 mW (an estimate) | r37s, 64b1166 |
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
- On run r37 and its sign-off r37s: routing, LVS, antenna, the kit's DRC
  deck, IR drop, hold in both modes (shift hold, which run r32s missed,
  included), placement, crossings, SRAM address and mask slew, detours,
  the floorplan check, the views' context check, and the scan shift and
  four-state reset simulations on the final database with the cloned
  clock gates.

Open (each is listed in signoff/pending):

- Sign-off r37s reads SIGNOFF FAIL (runs/r37_route.rst, section 4).
- Setup: -1.038 ns at 51 endpoints, most of them the generator's stage 1
  products behind the dash walker's output head, through its operand
  select and a multiplier; the window writer's in_ready_q reads -0.502 ns
  and scan_out[6] -0.974 ns in mode func on the flow's constraints. The
  RTL is not pipelined for these paths. Each fix round's reroute gives
  back 0.2 to 0.45 ns of its repair. Run r35's ECO reroute lost 0.95 ns
  that was not traced; run r37's did not.
- Data slew: 19 pins over 0.75 ns, worst 0.886 ns, left by the last fix
  stage's reroute.
- Clock slew: 11 clock network pins over 0.35 ns (worst 0.375 ns, own
  check) and 19 register clock pins over 150 ps at tt_025C_1v80 (worst
  156.3 ps, sign-off), on the configuration gates' leaf nets.
- Trunk figure 99.52%: the ECO's clock leaf buffers behind 42 leaf-level
  gates make those gates' nets trunks, which the ECO routes with the
  signals.
- Equivalence and RTL checks: the tree stage joined the test clock
  multiplexer's input A1 to clk_u_ob_read_gate_u_icg_driver_net, behind
  the output banks' read clock gate, so the ras_clk registers' clocks
  differ; the RTL check also finds 812 registers whose next states
  differ, 811 of them unmatched, not traced further.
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
    clock multiplexer, and in run r37 it took a gated one (above);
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

`bash .ci/run` passed in a fresh clone with an empty HOME on three cores of this machine on commit 52fdc9d (11 minutes, beside a sign-off run on twelve other cores). build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
