.. ============================================================================
.. runs.rst   table of implementation runs
.. ============================================================================

==================
Mayweed-STK runs
==================

Every run that decided something is listed below. Slack is at ss_100C_1v60
with the aging derate and uncertainty (setup) and at ff_n40C_1v95 (hold), in
ns, with ideal clocks. Overflow and DRC count are given once a run reaches
global and detailed routing.

=====  ============  ==================  ===========  ===========  ======  ========  =====  ==================  ==================
Run    Commit        Stage reached       WNS          TNS          Hold    Overflow  DRC    Core (um)           Record
=====  ============  ==================  ===========  ===========  ======  ========  =====  ==================  ==================
p0     b86f9b0       placement           -11.66       -21,764      +0.359  n/a       n/a    3027.7 x 2018.2     r02_place.rst
r01    582fdf5       synthesis           n/a          n/a          n/a     n/a       n/a    95,024 cells        r01_synthesis.rst
r02    582fdf5       placement           -6.992       -10,648      +0.306  n/a       n/a    3011.2 x 2007.4     r02_place.rst
r03    170e2e2       placement           -4.067       -1,356       +0.324  n/a       n/a    3015.3 x 2010.1     r03_place.rst
r04    2c0e2ca       placement           -0.340       -0.759       +0.169  n/a       n/a    3039.7 x 2026.4     r04_place.rst
r05    575e8c6       GDS                 -1.321 (1)   -172.7 (1)   +0.060  544       285    3039.7 x 2026.4     r05_route.rst
r05s   9226a30       sign-off of r05     -0.342 (2)   -5.15 (2)    -6.362  n/a       127    3039.7 x 2026.4     r05_signoff.rst
r06    87029b1       detailed routing    -1.272 (1)   -137.9 (1)   +0.008  829       24     3039.7 x 2026.4     r06_route.rst
r06s   e61da98 (3)   sign-off of r06     -0.831 (2)   -5.615 (2)   -2.166  n/a       8      3039.7 x 2026.4     r06_signoff.rst
r07    51affbf       GDS                 -3.212 (4)   -60.78 (4)   +0.056  829       14     3039.7 x 2026.4     r07_route.rst
r07s   51affbf       sign-off of r07     -3.244 (2)   -61.86 (2)   -2.204  n/a       22     3039.7 x 2026.4     r07_route.rst
r08    def92d1       GDS                 +0.146 (4)   0 (4)        +0.005  703       4      3039.7 x 2026.4     r08_route.rst
r08s   def92d1       sign-off of r08     +0.159 (2)   0 (2)        +0.005  n/a       16     3039.7 x 2026.4     r08_route.rst
r09    921e520       GDS                 +0.122 (4)   0 (4)        +0.041  703 (5)   4      3039.7 x 2026.4     r09_eco.rst
r09s   921e520       sign-off of r09     +0.149 (2)   0 (2)        +0.030  n/a       1      3039.7 x 2026.4     r09_eco.rst
r10a   0e332d4       detailed routing    -0.727 (6)   -5.485 (6)   +0.080  703       224    3039.7 x 2026.4     r10_fix.rst
r10    9205b03       GDS                 -0.098 (4)   -0.098 (4)   +0.025  703 (7)   5      3039.7 x 2026.4     r10_fix.rst
r11    0ae165e       GDS                 +0.041 (4)   0 (4)        +0.058  703       1      3039.7 x 2026.4     r11_route.rst
r11s   0ae165e       sign-off of r11     +0.041 (2)   0 (2)        +0.025  n/a       3      3039.7 x 2026.4     r11_route.rst
r11b   7f16a4c (8)   sign-off of r11     +0.041 (2)   0 (2)        +0.025  n/a       3      3039.7 x 2026.4     r11_route.rst
r12    681ec18       GDS                 +0.121 (4)   0 (4)        +0.058  703 (9)   0      3039.7 x 2026.4     r12_fix.rst
r12s   681ec18       sign-off of r12     +0.121 (2)   0 (2)        +0.024  n/a       0      3039.7 x 2026.4     r12_fix.rst
r13    681ec18 (10)  GDS (trial)         +0.104 (4)   0 (4)        +0.082  703 (9)   0      3039.7 x 2026.4     r12_fix.rst
r14    681ec18 (10)  GDS (trial)         +0.120 (4)   0 (4)        +0.061  703 (9)   0      3039.7 x 2026.4     r12_fix.rst
t15    ba517ce (11)  global routing      +0.04 (12)   n/a          +0.10   207       n/a    3039.7 x 2026.4     r15_clock.rst
r15a   ba517ce (13)  trunk routing       -0.23 (12)   n/a          +0.10   n/a       0      3047.9 x 2031.8     r15_clock.rst
r15b   5aff454 (14)  global routing      -0.09 (12)   n/a          +0.10   n/a       1      3047.9 x 2031.8     r15_clock.rst
r15    52de33c (15)  detailed routing    -2.52 (16)   -33.71 (16)  +0.100  0         1      3039.7 x 2026.4     r15_clock.rst
r15c   53b71c1 (17)  global routing      -0.64 (16)   -25.9 (16)   +0.101  0         6      3039.7 x 2026.4     r15_clock.rst
r15d   (18)          detailed routing    -0.78 (19)   -34.05 (19)  +0.101  0         6      3039.7 x 2026.4     r16_route.rst
t16a   (18)          trunk routing       n/a          n/a          n/a     n/a       2      3039.7 x 2026.4     r16_route.rst
t16b   (18)          detailed routing    n/a          n/a          n/a     0         n/a    3039.7 x 2026.4     r16_route.rst
r16    da6c205 (20)  detailed routing    -0.70 (19)   -49.09 (19)  +0.100  0         2,258  3039.7 x 2026.4     r16_route.rst
t16c   (21)          global routing      n/a          n/a          n/a     84        n/a    3039.7 x 2026.4     r16_route.rst
t16d   (21)          detailed routing    n/a          n/a          n/a     0         5,977  3039.7 x 2026.4     r16_route.rst
r17    5c996a0 (22)  detailed routing    -0.76 (19)   -40.08 (19)  +0.102  0         5      3039.7 x 2026.4     r17_route.rst
r18    87ef34d (23)  final database      +0.108 (4)   0 (4)        +0.020  0         0      3039.7 x 2026.4     r18_route.rst
r18p   87ef34d (26)  sign-off, in parts  PASS (2)     PASS (2)     PASS    n/a       63     3039.7 x 2026.4     r18_route.rst
t18    c38df0c (24)  trunk routing       -0.72 (19)   -32.22 (19)  +0.102  0         5      3039.7 x 2026.4     r18_route.rst
r19    c38df0c (25)  detailed routing    -0.72 (19)   -32.22 (19)  +0.102  0         61     3039.7 x 2026.4     r18_route.rst
p20    4d9662f (27)  routing trial       n/a          n/a          n/a     n/a       0      3039.7 x 2026.4     r18_route.rst
r20    14c2ecc (28)  final database      +0.080 (4)   0 (4)        +0.100  0         0      3039.7 x 2026.4     r20_route.rst
r20s   01a85fa (29)  sign-off of r20     -0.232 (2)   -0.332 (2)   +0.054  n/a       2      3039.7 x 2026.4     r20_route.rst
r21    b82d76e (30)  final database      -0.234 (4)   -0.930 (4)   +0.000  0         6      3039.7 x 2026.4     r22_route.rst
r22    eeb0ca5 (31)  final database      -0.065 (4)   -0.065 (4)   +0.001  0         6      3039.7 x 2026.4     r22_route.rst
p22    eeb0ca5 (32)  fourth fix round    -0.753 (4)   -7.878 (4)   +0.001  0         6      3039.7 x 2026.4     r22_route.rst
t22    6c5039d (33)  tree stage          -0.54        -1.16        +0.10   n/a       n/a    3039.7 x 2026.4     r22_route.rst
r22s   bf92c38 (34)  sign-off of r22     -0.065 (2)   -0.065 (2)   +0.001  n/a       7      3039.7 x 2026.4     r22_route.rst
r23    a34a24f (35)  detailed routing    -0.63 (19)   -39.55 (19)  +0.11   0         6      3039.7 x 2026.4     r23_trunks.rst
r24    2b4bd38 (36)  trunk routing       n/a          n/a          n/a     n/a       0      3039.7 x 2026.4     r23_trunks.rst
r25    e24059e (37)  final database      +0.101 (4)   0 (4)        +0.040  0         0      3039.7 x 2026.4     r26_route.rst
r25s   e24059e (38)  sign-off of r25     PASS (2)     PASS (2)     PASS    n/a       0      3039.7 x 2026.4     r26_route.rst
r26    9a451a4 (39)  final database      +0.083 (4)   0 (4)        +0.100  0         0      3039.7 x 2026.4     r26_route.rst
r26s   09e03d6 (40)  sign-off of r26     PASS (2)     PASS (2)     PASS    n/a       2      3039.7 x 2026.4     r26_route.rst
r26r   a5252a3 (41)  antenna repair      +0.052 (42)  0 (42)       +0.098  0         n/a    3039.7 x 2026.4     r27_rebuild.rst
r27    e992c78 (43)  trunk routing       -1.609 (42)  -111.8 (42)  +0.100  n/a       n/a    3039.7 x 2026.4     r27_rebuild.rst
t27    b4dfed1 (44)  trunk routing       n/a          n/a          n/a     n/a       35     3039.7 x 2026.4     r27_rebuild.rst
r28    a2be25b (45)  trunk routing       -0.580 (42)  -32.0 (42)   +0.100  n/a       n/a    3039.7 x 2026.4     r27_rebuild.rst
r29    a2be25b (46)  global placement    n/a          n/a          n/a     n/a       n/a    3039.7 x 2026.4     r27_rebuild.rst
r30    a24b7ee (47)  final database      -0.792 (4)   -38.6 (4)    +0.017  0         0      3039.7 x 2026.4     r30_route.rst
r30s   d1ee000 (48)  sign-off of r30     -0.792 (2)   -36.61 (2)   -0.161  n/a       0      3039.7 x 2026.4     r30_route.rst
t30    b58fe0a (49)  tree stage          -0.477 (42)  -15.4 (42)   +0.100  n/a       n/a    3039.7 x 2026.4     t30_area.rst
r31    3286eef (50)  final database      -0.585 (4)   -5.79 (4)    +0.046  0         0      3039.7 x 2026.4     r31_route.rst
r31s   3286eef (51)  sign-off of r31     -0.585 (2)   -5.678 (2)   +0.037  n/a       5      3039.7 x 2026.4     r31_route.rst
t31b   15bc029 (52)  detailed routing    -0.992 (16)  -78.17 (16)  +0.109  0         0      3039.7 x 2026.4     r31_route.rst
r32    d0a35ff (53)  final database      -0.002 (4)   -0.002 (4)   +0.099  0         9      3039.7 x 2026.4     r32_route.rst
r32s   47b28b6 (54)  sign-off of r32     -0.002 (2)   -0.002 (2)   -0.018  n/a       0      3039.7 x 2026.4     r32_route.rst
t32    8c7897a (55)  shift hold repair   +0.01 (4)    0 (4)        +0.099  n/a       0      3039.7 x 2026.4     r32_route.rst
t32c   3fb9b77 (56)  clock trees         -0.528 (42)  -4.66 (42)   +0.100  n/a       n/a    3039.7 x 2026.4     r32_route.rst
t33    8578219 (57)  clock trees         -0.795 (42)  -48.2 (42)   +0.100  n/a       n/a    3039.7 x 2026.4     r33_route.rst
r34    c5ab5e2 (58)  trunk routing       -1.517 (42)  -50.9 (42)   +0.098  n/a       n/a    3039.7 x 2026.4     r35_route.rst
r35    494b0ac (59)  detailed routing    -1.470 (61)  n/a          +0.022  0         0      3039.7 x 2026.4     r35_route.rst
r36    2627d28 (62)  tree stage          -1.49 (42)   -50.8 (42)   +0.10   n/a       n/a    3039.7 x 2026.4     r37_route.rst
r37    2d1a6d2 (63)  final database      -1.038 (4)   -17.5 (4)    +0.100  0         0      3039.7 x 2026.4     r37_route.rst
r37s   2d1a6d2 (64)  sign-off of r37     -1.038 (2)   -17.49 (2)   +0.077  n/a       0      3039.7 x 2026.4     r37_route.rst
r37t   52fdc9d (65)  sign-off of r37     -1.038 (2)   -17.49 (2)   +0.077  n/a       0      3039.7 x 2026.4     r37_route.rst
=====  ============  ==================  ===========  ===========  ======  ========  =====  ==================  ==================

Run p0 placed an older netlist (ROTATORS = 2, 108,670 cells). The layout
picture of the latest placement is r06_place.png, and of the latest routing
r05_route.png. Note (1): run r05's slack is from global-route parasitics with
propagated clocks; its overflow is after global routing and its DRC count
is the router's after the ECO stage. Note (2): run r05s is the sign-off
tool's own reading (functional setup at ss_100C_1v60; hold is the worst of
hold and removal over both modes, a shift-mode removal miss), and its DRC
count is the kit deck's markers (the router's checker found 297). Run r06
stopped after detailed routing, before antenna repair; its slack is from
global-route parasitics and its DRC count is the router's. Run r06s is
``make signoff`` on run r06's layout with the antenna stage checking only
and the ECO off; its figures are the sign-off tool's, as for r05s. Note (3):
flow of commit e61da98 with the settings committed alongside its record.
Note (4): run r07's slack is the flow's reading of its final database,
extracted at each corner (6_report); its overflow is before antenna repair
and its DRC count the router's after the ECO. The layout picture of run
r07's final database is r07_final.png. Run r08's figures are read as run
r07's (note 4), and its layout picture is r08_final.png. Note (5): run
r09 reran the ECO and the stages after it on run r08's routed database,
so its overflow is run r08's; its layout picture is r09_final.png. Note (6):
run r10a put routing blockages on met5 over the SRAMs from global routing
on and was dropped after detailed routing; its slack is from global-route
parasitics after the repair there, and its DRC count is the router's. Note
(7): run r10 is the fix stage on run r09's ECO database and the stages
after it, so its overflow is run r08's; its DRC count is the fix stage's
router's, and its layout picture is r10_final.png. Run r11 rebuilt the flow
from the power grid on (met5 straps clear of the SRAM faces, the fix stage
with SRAM input buffers and timing repair); its figures are read as run
r07's (note 4), its DRC count is the fix stage's router's, and its layout
picture is r11_final.png.
Note (8): run r11b is ``make signoff`` once more on run r11's layout, flow
of commit 0ae165e, at commit 7f16a4c with the drc row back in the pending
file; it read SIGNOFF OPEN, every miss under its pending row, with the
figures of run r11s.
Note (9): run r12 reran the fix stage, now in two rounds, and the stages
after it on run r11's ECO database, so its overflow is run r11's; its
figures are read as run r07's (note 4), its DRC count is the second fix
round's router's, and its layout picture is r12_final.png.
Note (10): runs r13 and r14 are trials with uncommitted changes to the fix
stage (r13: sizing for the antenna ratio in both fix rounds) and an
uncommitted stage after it (r14, form c: one antenna pass and a reroute
with the trunk nets afresh), run through ``make`` in a scratch checkout of
commit 681ec18; neither was adopted (run r12's record, sections 4 and 5).
Run r13 ended with 2 antenna nets and a slew miss, run r14 with 0
antenna nets and two met5 spacing pairs.
Note (11): trial t15 rebuilt the clock trees, routed the trunks and ran
global routing on run r12's placed database in a scratch checkout, with the
forms of the flow given in runs/r15_clock.rst, section 2; its slack is after
the tree stage's repair of step 10, and its overflow is the global routing
of the signals with the macros 1.1 um above the gcell grid. Note (12): slack
after the tree stage's repair, on the placement estimate. Note (13): run
r15a is the rebuild from synthesis on the RTL of commit 79c19f5 with the
flow then uncommitted, before the macros moved onto the gcell grid; its
floorplan sized the core from the netlist (3047.96 x 2031.84 um, over the
frozen outline), and it stopped after the trunk routing, whose DRC count is
given. Note (14): run r15b started again from the floorplan with the macros
on the grid and the flow of commit 5aff454 with its trunk stage as then
edited; it still sized the core from the netlist, and it was stopped in
global routing once the outline was seen; its DRC count is its trunk
routing's (one met4 spacing violation, three trunk antenna nets).
Note (15): run r15 is the rebuild from synthesis on the RTL of commit
79c19f5 with the frozen outline; its stages to the tree stage ran on the
flow of commit 272a4b3 and its trunk and global routing on that of commit
52de33c. Its DRC count is its trunk routing's (one met4 spacing violation
to a strap); its detailed routing stopped on 16 pins without an access
point (DRT-1231), beside the trunks' via stacks (runs/r15_clock.rst,
section 10). Note (16): slack on the global routes after the repair there.
Note (17): run r15c went on from run r15's tree stage with the trunk stage
of its commit, which blocks the pins of other nets inside the trunk pin
windows; its DRC count is its trunk routing's, and its global routing
stage stopped in the incremental reroute after the repair (GRT-0228, a
gcell usage below zero), before detailed routing (runs/r15_clock.rst,
section 10).
Note (18): run r15d and trials t16a and t16b used the flow of the commit
that added runs/r16_route.rst, as then edited; r15d is global routing in
two sessions and detailed routing on run r15c's trunk database, t16a the
changed trunk stage (6 threads, in a scratch checkout) on run r15c's tree
database, and t16b one iteration of detailed routing on run r15d's global
routing database with the antenna check's wires removed, stopped at 70%
of it with no pin short of an access point. Run r15d's DRC count is its
trunk routing's (run r15c's), t16a's its trunk routing's. Note (19): slack
on the second session's global routes, after the repair in the first.
Note (20): run r16 went on from run r15's tree stage; its DRC count is its
detailed router's after the twelfth of twenty iterations, when it was
stopped (runs/r16_route.rst, section 4). Note (21): trials t16c and t16d
ran on run r16's databases in scratch checkouts: t16c the first global
routing session with larger margins on met1 to met3, t16d four iterations
of detailed routing with a report after each (runs/r16_route.rst,
sections 5 and 6); t16d's DRC count is its fourth iteration's.
Note (22): run r17 starts from the macro placement with the channel mouth
blockages; the stage given is the last that had ended when its record was
written, and its DRC count is the detailed router's after its last
iteration (runs/r17_route.rst). Note (23): run r18 goes on from run r17's
global routing with the trunk wires held fixed through detailed routing;
its global routing is run r17's; from commit dea2ceb to 87ef34d the ECO
and fix stages changed, and its slack is the flow's reading of the final
database. Note (26): run r18p is sign-off run in parts on run r18's final
database (placement, macros, grid, routing, antenna, slack, corners,
parasitics, clocks, electrical, LVS and the kit's DRC deck), since its
views stage stopped; its DRC count is
the sign-off routing check's (runs/r18_route.rst, section 6).
Note (24): trial t18 routed run r17's trunks in groups (branch
grouped-trunks); its slack and overflow are those of its own global
routing, and its DRC count is its trunk stage's, all against the stage's
own blockages (runs/r18_route.rst, section 3). Note (25): run r19 runs
the grouped trunk flow from run r17's tree stage; its DRC count is its
detailed router's after iteration 19 of 20, when it was stopped at a
landing.
Note (27): trial p20 ran detailed routing on run r18's final database with
obstructions over the fixed trunks' met4 and met5 shapes (commit 4d9662f),
in a scratch session whose database was not taken further; its DRC count
is its router's last (106 after the first iteration). The same section
records the views of run r18's final database (commit 9c1cb2a).
Note (28): run r20 goes on from run r17's trunk stage database with the
flow of commits 4d9662f to 14c2ecc (runs/r20_route.rst); its slack is the
flow's reading of the final database, and its DRC count its last
router's.
Note (29): run r20s is make signoff on run r20's final database with its
views committed (runs/r20_route.rst, section 6); its slack is the shift
mode's output path from scan_en to scan_out[7] (functional mode passes at
every corner), and its DRC count the sign-off routing check's.
Note (30): run r21 runs branch grouped-trunks-2 (grouped trunks on the
current flow, gates on trunk nets) from the tree stage in its own build
folder; the stage given is the last that had ended at this record, and its
DRC count is its trunk stage's (five of them against the stage's own
blockages) (runs/r20_route.rst, section 7). It was taken on to a final
database with the fix stage of commit b82d76e (runs/r22_route.rst); its
slack is the flow's reading of that database and its DRC count the last
fix round's router.
Note (31): run r22 runs branch grouped-trunks-3 from the trunk stage on
run r21's trees, in a build folder of its own (runs/r22_route.rst); its
slack is the flow's reading of the final database and its DRC count the
last fix round's router. Note (32): trial p22 is a fourth fix round on run
r22's third (Makefile change not committed); its slack is the final
extraction's, and run r22's final database was written again from the third
round. Note (33): trial t22 is the tree stage alone on run r22's placement
with the trees balanced by arrival (branch clock-balance); its slack is the
stage's placement estimate.
Note (34): run r22s is make signoff with --record on run r22's final
database with its views committed (runs/r22_route.rst, section 6); its
slack is sign-off's, and its DRC count the sign-off routing check's.
Note (35): run r23 runs the trunk stage of commit a34a24f on run r22's
trees in the checkout's build folder, and on through global routing,
where its slack is read; its DRC count is its trunk stage's
(five against the stage's own blockages), and it leaves three trunks
within a layer spacing of a strap or of themselves (runs/r22_route.rst,
section 9).
Its detailed routing was stopped in the first iteration (runs/r23_trunks.rst).
Note (36): run r24 is the trunk stage of commit 2b4bd38 on run r22's trees,
stopped in its first group (0 pairs, 0 router violations there) when
commit a4e9bad was ready. Note (37): run r25 runs branch
trunk-redraw-groups (commits 2b4bd38, a4e9bad, e24059e) from run r22's
tree stage database to the views, in its own build folder; its slack is
the flow's reading of the final database and its DRC count the last fix
round's router (runs/r26_route.rst). Note (38): run r25s is make signoff on
run r25's final database in the branch's checkout, with its views there
(lock N/A); its DRC count is the sign-off routing check's; it misses only
the typical-corner clock slew (runs/r26_route.rst, section 4). Note (39):
run r26 runs branch tree-slew (run r25's flow and commit 989bc5a, merged
at 9a451a4) from run r22's placement, with the trees built again; slack
and DRC count as for run r25. Note (40): run r26s is make signoff with
--record on run r26's final database from the main checkout with its
views committed (09e03d6); its DRC count is the sign-off routing check's
(a met1 short to VPWR and a met4 spacing marker, both on trunks).
Note (41): run r26r rebuilds run r26 from synthesis on a new machine
(RTL of commit 787c396, flow of commit a5252a3) and repeats its figures
through the trunk stage; it was lost with its machine in its antenna
stage (runs/r27_rebuild.rst, sections 1 and 4). Note (42): slack of the
tree stage (4_cts), on placement parasitics. Note (43): run r27 is the
first build of the mended RTL, stopped in its trunk stage. Note (44):
trial t27 runs the trunk stage of commit b4dfed1 on run r26r's trees; its
DRC count is the trunk stage's router after its second round. Note (45):
run r28 builds the RTL of commit 5433322 with the flow of commit a2be25b,
and was lost with its machine in its trunk stage. Note (46): run r29 builds
commit a2be25b again from synthesis; it was lost with its machine in or
after its global placement, with no figure kept. Note (47): run r30 builds
the RTL of commit 5433322 with the flow of commit a2be25b (design files
of commit a24b7ee) from synthesis to views; slack and DRC count as for
run r25. Note (48): run r30s is make signoff
with --record on run r30's final database, views of commit d1ee000; its
DRC count is the sign-off routing check's, and its hold is mode shift's.
Note (49): trial t30 builds the RTL of commit b58fe0a (branch commits
dfe86d0, f36cf83 and 2de09b2, carried onto the main line as 32d464a,
2f5fb9a and b58fe0a) from synthesis through the tree stage in a build
folder of its own; slack as note (42). Note (50): run r31 builds the RTL
of commit 4e4afe9 with the flow of commit 299cdaf from synthesis, its
antenna stage and the stages after it with the flow of commit 3286eef;
slack and DRC count as for run r25 (runs/r31_route.rst). Note (51): run
r31s is make signoff with --record on run r31's final database in a
checkout of commit 3286eef with run r31's views; its DRC count is the
sign-off routing check's (three trunks of the output buffer's gated
trees), and its hold is mode func's.
Note (52): trial t31b runs the trunk stage of commit 15bc029 and the
stages through detailed routing on run r31's tree stage database in a
scratch checkout; its DRC count is sign-off's routing check on its routed
database, run alone (runs/r31_route.rst, section 8).
Note (53): run r32 builds the RTL of commit d0a35ff with the flow of
that commit from synthesis to views in a clean clone; its views were
finished in a checkout of commit 47b28b6, which changes no input of a
stage; slack as for run r25, DRC count the detailed router's last
iteration, which the antenna, ECO and fix stages' routers took to 0.
Note (54): run r32s is make signoff with --record on run r32's final
database in a checkout of commit 47b28b6 with run r32's views; its DRC
count is the sign-off routing check's, and its hold is mode shift's
(mode func passes). Note (55): trial t32 runs stage 5_6_shift of commit
8c7897a by hand on run r32's 5_6_fix database; its hold is mode func's on
the extraction of its routed database, where mode shift reads +0.051 ns
(runs/r32_route.rst, section 5).
Note (56): trial t32c runs the tree stage of commit 3fb9b77 by hand on
run r32's placed database; slack as note (42) (runs/r32_route.rst,
section 6).
Note (57): trial t33 builds the RTL of commit 8578219 with the flow of
commit a90d110 from synthesis and was stopped in its trunk stage; slack as
note (42) (runs/r33_route.rst, section 1).
Note (58): run r34 builds commit c5ab5e2 (the RTL of commit 856a6d0) from
synthesis in a clean clone and was stopped in the first round of its trunk
stage, whose groups read up to 269 router violations among the eight
output FIFO gates' trees; slack as note (42) (runs/r35_route.rst, section
1). Note (59): run r35 builds commit 9e03ba6, register-only clock gates at
the leaf level, from copies of run r34's stages through placement, and the
flow of commit 494b0ac from its trunk stage on, whose three rounds left 8
trunks to the signal router (runs/r35_route.rst, section 3). Note (60):
slack of global routing on the routed estimate, after its repair; at
global routing run r35 read -1.989 ns (TNS -256.7), hold +0.106. Note (61):
slack that the ECO stage reads on its extraction of the routed database
after the antenna rounds, before its repair.
Run r35's build folder was lost with its machine in its first fix stage.
Note (62): run r36 builds commit 2627d28 (the RTL of commit 856a6d0) from
synthesis through the shift stage in a clean clone, to read its paths;
its trunk stage's first round ran for the test of commit 3f4c1e0; slack
as note (42) (runs/r37_route.rst, section 1). Note (63): run r37 builds
the RTL of commit 64b1166 from synthesis in a clean clone of that commit
through the shift stage, and goes on with ``make signoff`` after a
fast-forward to commit 2d1a6d2, which changes no input of those stages;
slack as for run r25, DRC count the detailed router's last iteration
(runs/r37_route.rst, section 3). Note (64): run r37s is make signoff with
--record in run r37's clone, after make update-views; its DRC count is the
sign-off routing check's, and its hold is mode shift's at ff_n40C_1v95
(runs/r37_route.rst, section 4).
Note (65): run r37t is make signoff in a clean clone of commit 52fdc9d
with run r37's build folder, every stage up to date, read as run r37s
(runs/r37_route.rst, section 4).
