# Mayweed-STK

Mayweed-STK is the path stroker of the instrument-cluster vector GPU. It takes
flattened path vertices from the tessellator (a 48-bit valid/ready stream on
stk_clk, 80 MHz) and writes the triangle strips of their stroked outline to
the rasterizer (a 128-bit valid/ready port on ras_clk, 74.25 MHz). It is a flat
sky130hd block (sky130A PDK, sky130_fd_sc_hd cells) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, built by the project's own Yosys and
OpenROAD scripts.

![Final layout, run r22](runs/r22_final.png)

The block is **not signed off**. The last whole sign-off, run r22s (`make
signoff SIGNOFF_FLAGS=--record` on run r22's layout, flow of commit
eeb0ca5, views committed at bf92c38; runs/r22_route.rst, section 6), reads
SIGNOFF FAIL with 22 checks passed. Its antenna and record checks failed
only on pending rows that had nothing left under them (0 antenna nets; the
record is now run r22s's), and the rows are gone. The misses, each under
its row in signoff/pending:

- lvs and routing: a met4 short between VPWR and one clock trunk, left by
  the trunk stage's router; three markers where a trunk runs beside an
  SRAM's met4 data pins and leaves no pin access; three met5 spacing
  markers that no router reported (two trunks beside supply straps, one
  within a trunk). No trunk pair is too close any more (run r20s: 2).
- drc: the same met4 and met5 places (1 m4.2, 3 m5.2).
- slack: one functional path, -0.065 ns at ss_100C_1v60, which loses 0.53
  ns to clock skew; shift mode now passes (run r20s: -0.232 ns), and
  sign-off's worst hold is +0.001 ns.
- clocks: 19 register clock pins at up to 150.68 ps at tt_025C_1v80
  against 150 ps; the port-register skew now passes.
- electrical: 3 pins over 0.75 ns, on the nets of two split buffers of the
  fix rounds.

LVS was clean in run r20s and is not now, because of the short. Power
137.65 mW and IR drop 0.67% are estimates. Gate-level simulation,
equivalence, the RTL match, crossings, mutants, goals and the rebuilt views
pass. Of the own checks, scan shift, reset X, the clock tree (every clock
network pin at most 0.35 ns at both corners and in both modes) and the
floorplan pass. The routing layer check reads 0 data nets above met4 but a
trunk figure of 99.97% (run r20: 95.70%). The context check agrees to 0 ps
on the reset pins and misses by 2 ps on one input.

Run r22 (branch grouped-trunks-3, now merged) routes the trunks in groups.
A net that reaches a clock gate carries the trunk rule, and both trunks of
a pair that came too close are drawn again. The fix stage leaves cells on
trunks at their size, since sizing one stopped the incremental router in
run r21. Fixes for r22s's misses are committed but no layout has them yet:
SRAM met4 pins guarded in the trunk stage (bcdf6a0), trunks in a violation
with a supply strap, too close to one or with a notch drawn again (1fb816b,
a34a24f), and diodes moving with split loads (f112d3a). A tree balanced by arrival (trial t22, branch
clock-balance) halves the skew on the placement estimate, but it costs
0.54 ns of setup and is not in the flow. The figures below name the run
and commit that gave them.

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
timing is the flat timing of the block. Run r22 (flow of commit eeb0ca5, from
run r21's tree stage) is the latest complete layout and run r22s its whole
sign-off; run r20s (commit 01a85fa) is the one before.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup WNS, stk_clk, placed (ideal clocks) | >= -0.63 at placement | -0.560 (r12's placement: -0.349) | r15 3_place, 272a4b3 |
| Setup and hold, clock trees built (placement parasitics) | >= 0 | setup -0.324, hold +0.098 | r15 4_cts, 272a4b3 |
| Setup and hold, global-route parasitics, after repair | >= 0 | setup -0.77 (TNS -40.90), hold +0.11, with repeaters from 1,500 um (run r20: -0.909 with repeaters from 500 um) | r22 5_1_grt, f8f287c |
| Setup and hold, sign-off (every mode and corner) | >= 0 | 47 of 48 items: functional setup at ss_100C_1v60 -0.065 on one path (u_dash_walker to u_join_cap, 0.53 ns of clock skew against it); shift mode passes (run r20s: -0.232); worst hold +0.001; an estimate where SRAM paths count | r22s, eeb0ca5 |
| Clock transition, every clock network pin, slow corner | <= 0.35 ns | every pin at most 0.35 ns at both corners in both modes; sign-off's typical-corner clock slew: 19 pins at up to 150.68 ps against 150 ps (run r20s: 38 pins, 153.5 ps) | r22 final database, eeb0ca5; own check; r22s |
| Clock insertion and skew, stk_clk, slow corner | not specified (aims: skew < 0.5 ns) | insertion 3.028 to 3.716 ns, skew 0.688 ns (run r20: 3.007 to 4.060, 1.053); port-register skew passes in sign-off; ras_clk 3.207 to 3.587 ns, skew 0.381 ns; trial t22 0.284 ns on the placement estimate, setup -0.54 | r22 final database, eeb0ca5; own check; r22s; t22 |
| Trunk wire on met4/met5 at double width | 100% | 99.97% on the final database, 26.4 um off the rule on three redrawn or shorted trunks (run r20: 95.70%; run r12: 76.29%) | r22 final database, eeb0ca5; own check |
| Data signals no higher than met4 | none above | 0 data nets above met4 (run r12's: 45 nets) | r22 final database, eeb0ca5; own check |
| Global-route overflow before detailed routing | 0 | 0 (207 in trial t15 with the macros off the gcell grid; 703 in run r11) | r20 to r22 5_1_grt |
| Detailed routing violations | 0 | 6 after the ECO and every fix round (a trunk beside an SRAM's met4 pins); sign-off's routing check: 7 markers, among them 1 short of a trunk to VPWR and 3 met5 markers no router reported (run r20s: 2) | r22 and r22s |
| Antenna violations | 0 | 0 nets (run r20s: 1) | r22s, eeb0ca5 |
| Kit DRC deck | 0 markers | 4 (1 m4.2 and 3 m5.2, at the routing markers) | r22s, eeb0ca5 |
| LVS | clean | 9 of 10: the trunk short to VPWR (run r20s: clean; the SRAMs black boxes) | r22s, eeb0ca5 |
| Slew and capacitance, ss_100C_1v60 | none over | 3 pins, worst 1.303 ns, on the nets of two split buffers of the fix rounds (run r20s: 1 pin) | r22s, eeb0ca5 |
| Static IR drop | <= 3% per rail | 0.67% at worst, 12.0 mV (an estimate: SRAM power from Liberty only) | r22s, eeb0ca5 |
| Power (typical) | not specified | 137.65 mW (an estimate) | r22s, eeb0ca5 |
| Sustained throughput | 2 cycles per segment | 2.000 (2.583 with subpath starts and configuration beats) | bench workload, 79c19f5 |
| Join latency | <= 24 cycles | 23 | bench workload, 79c19f5 |
| Round join or cap | ceil(points / ROTATORS) extra cycles, no more | -0.184 cycles per item over that in the joins run, -0.400 in the caps run (ROTATORS = 1) | bench, 79c19f5 |
| Dash boundary | 1 extra cycle, no more | -0.060 cycles per boundary over that | bench dashes, 79c19f5 |
| Geometry of the strips | inside the exact stroke | 139 of 139 cases (2 overdraws before commit 79c19f5) | model/check_geometry.py, 79c19f5 |
| Round arc chord error | < 0.25 px | 0.207 px (model) | model/check_geometry.py |
| Standard cells | about 36,000 (the locked plan: about 105,000, at most 210,000) | 107,000 synthesized, 102,449 logic cells, 8,772 flops (ROTATORS = 1) | r22s, eeb0ca5 |
| Die area | at most 6,485,100 um2 (frozen outline) | 3100.40 x 2091.68 um = 6,485,045 um2 | r22s, eeb0ca5 |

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
  equivalence and the RTL match pass on run r22's netlist (r22s).
- The model's geometry check passes every case.
- Clock transition: every clock network pin of run r22's routed trees at
  most 0.35 ns at both corners in both modes (own check).
- No data wire above met4, and global routing without overflow (runs r15 to
  r22).
- No antenna net, no SRAM input over the antenna ratio or the slew limit,
  no trunk pair too close and no spacing violation between a trunk and an
  ordinary signal away from the SRAM pins (run r22s).
- Hand-off views of run r22's final database in views/ (Liberty for late
  and early paths at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with the
  derates, the reset pins' recovery arcs from the flat paths; abstract LEF
  with antenna areas; resolved constraints of both modes), equal to the
  rebuilt ones by sign-off's rebuilt check; netlists, GDS and parasitics
  stay build products. runs/signoff.csv holds run r22s's figures.
- Own checks written and seen to fail on bad inputs: scan shift simulation
  through all eight chains, four-state reset simulation, clock-tree slew,
  skew and insertion delay, trunk and signal layers, the floorplan and
  scan check, the block's models in a parent design, the trunk wire
  rewrite, the trunk spacing check and its notch search (`make
  check-own-bad`).

Open (each is listed in signoff/pending):

- Sign-off of run r22 (r22s): lvs and routing (a trunk shorted to VPWR,
  a trunk beside an SRAM's met4 pins, three met5 markers), drc, slack (one
  functional path at -0.065 ns), clocks (typical-corner clock slew at 19
  pins) and electrical (3 pins). The trunk stage's fixes (SRAM pins
  guarded, bcdf6a0; trunks in a violation with a supply strap, too close
  to one or with a notch drawn again, 1fb816b and a34a24f) and the fix
  stage's diode fix (f112d3a) are committed and no layout has them yet.
  Run r23 took run r22's trees through that trunk stage: 11 of the 14
  trunks it named came clear when drawn again, and three stay within a
  layer spacing of a strap or of themselves (short jogs of double-width
  met5, runs/r22_route.rst, section 9).
- Trunk figure 99.97% on run r22's final database against 100%.
- stk_clk skew 0.688 ns on run r22's trees against an aim of 0.5 ns, and
  insertion 3.0 to 3.7 ns against an aim near 2 ns (datasheet section
  7.1). Trial t22 balances the trees to 0.284 ns on the placement but
  costs 0.54 ns of setup at the SRAM gates' enables.
- The context check: in_data[17] at ss_100C_1v60 differs by 22 ps in
  setup and 21 ps in hold against 20 ps; its pin net runs 283 um to the
  first buffer, which the model holds as a lumped capacitance.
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

`bash .ci/run` took 10 minutes in a fresh clone on this machine (commit f0771c6), and passed. build/ should be a link to a folder outside the checkout. Each flow stage
reruns only when the content of one of its inputs changes.
