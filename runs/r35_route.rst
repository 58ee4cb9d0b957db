.. ============================================================================
.. r35_route.rst   runs r34 and r35: the output FIFO's gated clocks
.. ============================================================================

========================================
Runs r34 and r35
========================================

Run r34 builds commit c5ab5e2 (the RTL of commit 856a6d0, whose output
FIFO writes each entry on a gated clock of its own) with ``make trunks`` in
a clean clone on cores 0 to 7, build folder /var/cache/stk-build-r34. On
two other machines ``make signoff`` of that commit, from a clean checkout,
stopped in global routing with::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net
      clk_u_async_fifo_g_entry__5___u_write_gate_u_icg_s0_3_net
    Error: global_route.tcl, 218 ODB-0373

Run r35 builds commit 9e03ba6 with ``make trunks`` and then ``make all``
in a clean clone, build folder /var/cache/stk-build-r35, which starts from
copies of run r34's synthesis, floorplan and placement (the stages rerun on
a change of their inputs' content, and commit 9e03ba6 changes none of
theirs). Its trunk stage failed at the start of its second round (section
3), and from there the run builds the flow of commit 494b0ac, in a clean
clone of commit 1420d29 (which changes only records) on cores 0 to 11.

1. Run r34: eight gated trees over one strip
============================================

Slack is the flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth           474       the netlist of commit 856a6d0
3_1_global      2,617     timing-driven
3_place         262
4_cts           609       1,711 trunk nets, 1,075 leaf nets; setup -1.517
                          (TNS -50.9), hold +0.098
5_0_trunks                stopped in its first round (below)
==============  ========  ===================================================

Each of the output FIFO's eight write gates had a tree of its own (a driver,
four star buffers, four region buffers and 21 to 25 leaf buffers). The
tree stage places each gate at the centre of its registers, and the eight
stood within 12 um of each other at about (2,997, 943) um, near the east
edge; the leaf buffers of entry 5 lay between x = 2,961 and 3,034 um and
y = 519 and 1,330 um. Each gate's tree has ten trunk nets (the gate's
output, its driver's, four star nets and four region nets), eighty in all
over that strip.
The trunk stage's groups read:

=====  ======  ===================  ==============================
Group  Nets    Router violations    Of them against the blockages
=====  ======  ===================  ==============================
1      564     8                    8
2      467     43                   30
3      341     36                   26
4      193     29                   24
5      74      100                  59
6      31      173                  103
7      20      208                  152
8      12      269                  160
9      8       205                  142
10     1       0                    0
=====  ======  ===================  ==============================

The violations of groups 5 to 9 are shorts and spacing among the FIFO
trees' trunks and to the VPWR and VGND straps (their DRC reports), and the
first round ended with 113 trunks to draw again, in nine groups; the first
five of those took about 75 minutes and left 1, 10, 11, 12 and 29 trunks
still in a violation with another trunk (FLW-0063). After the ten groups, about two
hours into the stage, a verbose antenna check of the stage's
group database read one trunk pin within the 30% margin,
clk_stk_s0_1/A of clk_stk_s0_0_net at 0.715 of its ratio; the failing net
clk_u_async_fifo_g_entry__5___u_write_gate_u_icg_s0_3_net read at most
0.125 of a ratio after its first drawing, and it was one of the trunks to
draw again. Run r34 was stopped in its sixth group of trunks drawn
again, before its first round ended, so its
database never reached global routing here, and which pin the antenna
repair was to give a diode on commit c5ab5e2 was not seen.

2. The change (commit 9e03ba6)
==============================

- A clock gate whose loads are all register clock pins stands at the leaf
  level: the tree stage clones it once for each leaf group of its
  registers, grouped as the leaf buffers are, and each gate drives its
  group directly and joins the ungated tree on a net that feeds leaf
  buffers (flow/cts.tcl). Gates that drive an SRAM clock pin keep their
  tree.
- A trunk that the trunk stage leaves within the antenna margin after its
  last round is routed with the signals, as a trunk left in a violation
  is, so that global routing's antenna repair can give it a diode
  (flow/route_trunks.tcl).
- Global routing checks the trunks before its antenna repair and stops
  with FLW-0069, naming each trunk pin within the margin, instead of
  stopping inside the repair (flow/global_route.tcl). On run r34's trunk
  group database, with clk_stk_s0_0_net made do-not-touch, the check
  named clk_stk_s0_1/A (ratio 285.99); with no net do-not-touch it named
  none.

3. Run r35
==========

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
4_cts           762       216 gates at the leaf level (205 clones: 22 to 25
                          for each FIFO entry, 11, 9 and 17 for the
                          configuration gates); 1,617 trunk nets, 1,075 leaf
                          nets; setup -1.49 (TNS -50.8), hold +0.10
4_shift         143       hold repair for mode shift; hold +0.10
5_0_trunks      19,560    three rounds, 8 trunks left to the signal router;
                          the time is the sum of two parts (below)
5_1_repair      623       setup -2.774 before the repair, -1.988 after
                          (TNS -540.6 over 503 endpoints)
5_1_grt         226       overflow 0; setup -1.989 (TNS -256.7), hold +0.106;
                          0 antenna violations on the trunks
==============  ========  ===================================================

The gates of the eight FIFO entries, 21 to 25 an entry, stand at the
centres of their leaf groups, within x = 2,882 to 3,044 um and y = 508 to
1,354 um.

The first attempt at the trunk stage (commit 9e03ba6, 8,274 s) stopped at
the start of its second round with FLW-0052. It read the antenna pins file
as a Tcl list, which dropped the backslashes of the escaped clone name
u_async_fifo.g_entry\\[1\\].u_write_gate.u_icg_clone_16/CLK, so the pin was
not found. Commit 494b0ac reads the file line by line. The stage then ran
again from its first round. The machine stopped once, in round 1 after
group 5 (46 minutes into the stage), and the stage's loop was resumed by
hand from its state file and group database with the commands of the
Makefile's recipe, less its removal of those files. Groups 1 to 5 read the
same violations in both attempts. The stage's stamp was then written with
the hash of scripts/run_stage, so the stage's time above is the sum of
the two parts (about 2,760 s to the end of group 5, and 16,799 s).

Each round routes nine groups of 555, 454, 332, 185, 61, 16, 9, 3 and 2
nets, and then draws again the trunks left in a violation with another
trunk. A round that leaves a gate pin within the 30% antenna margin starts
the next from the tree stage's database with a diode at that pin.

=====  ==========================  ==========  ===========  ===============  ==========
Round  Router violations, groups   Drawn       Violations   Antenna nets,    Pins
       1 to 9                      again       at the end   pins in margin   added
=====  ==========================  ==========  ===========  ===============  ==========
1      13, 17, 0, 41, 54, 9, 6,    37 in 6     61 (47)      2, 4             4
       2, 6                        groups
2      12, 17, 0, 43, 22, 41, 4,   40 in 6     45 (37)      0, 1             1
       2, 6                        groups
3      12, 17, 0, 21, 26, 4, 19,   34 in 5     77 (54)      0, 0             none
       2, 6                        groups
=====  ==========================  ==========  ===========  ===============  ==========

Figures in parentheses count the violations against the stage's own
blockages only. The pins given diodes were
u_async_fifo.g_entry\\[1\\].u_write_gate.u_icg_clone_16/CLK (4.72 of its
ratio), u_ras_clock_mux.u_mux/A0 (1,046.43), ras_clk_repeater_3/A (427.85)
and ras_clk_repeater_1/A (373.84) after round 1, and clk_stk_s2_41/A
(318.93) after round 2. After round 3 the stage routed with the signals
the 8 trunks still in a violation (FLW-0066)::

    clk_stk_region_495_net, clk_stk_s3_168_net, clk_stk_s3_172_net,
    clk_stk_s3_173_net, clk_stk_s3_40_net, clk_u_ob_read_gate_u_icg_s0_0_net,
    clk_u_ob_read_gate_u_icg_s0_3_net, g_ob\[0\].u_ob.clk0

These leave met4 and met5, which misses the trunk target. Global routing
found no trunk pin within the margin, so its check (FLW-0069) passed, and
its antenna repair ran to the end without ODB-0373::

    [INFO GRT-0012] Found 1001 antenna violations.
    [INFO GRT-0012] Found 42 antenna violations.
    [INFO GRT-0012] Found 2 antenna violations.

The worst setup path runs from u_window_writer.walk_read to
u_window_writer.in_ready_q through about 40 levels of logic (-1.49 ns at
the tree stage, -1.989 ns at global routing), and the next family from
u_dash_walker.out_read into the generator's stage 1 products (-0.70 ns at
the tree stage, -1.55 ns at global routing). Both lie in the RTL, and the
repairs of the tree stage and of global routing took the first from -2.07
to -1.48 ns and from -2.774 to -1.988 ns.

The scan shift simulation passed through all eight chains, and the
four-state reset simulation passed, on the shift stage's database with
the cloned gates (``make check-scan-shift`` and ``make check-reset-x`` with
CHECK_DB set to it, run by hand).

4. Detailed routing and the ECO
===============================

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
5_2_route       5,277     75,881 violations after the first iteration, 0
                          after the last; 4,859,254 um of wire
5_2_antenna     1,955     228 antenna violations found (94 nets), 0 nets
                          after the third round
5_3_eco         1,052     setup -1.470, hold +0.022 on the extraction before
                          the repair; the repair's own reading -1.491 before,
                          -0.794 after (79 endpoints, u_packer.room); 2,348
                          nets rerouted
5_4_fix                   setup -2.421, hold -0.044 on the extraction of the
                          ECO's rerouted database, before its repair; -1.588
                          after its antenna and drive edits, -0.628 (hold
                          +0.100) after its repair, before its reroute
==============  ========  ===================================================

The routed database is pictured in runs/r35_route.png (scripts/route_png.tcl
on run r35's 5_2_route database).

5. Not checked
==============

The ECO's repair did not hold once its nets were rerouted: the next
stage's extraction read setup 0.95 ns worse than the ECO's before its
repair. Where the slack was lost was not traced. Stage 5_4_fix was
running when the session that ran it ended, and the build folder was then
lost with its machine, so run r35 has no final database, GDS or views and
will not get them. The last complete layout is still run r32 (RTL of
commit d0a35ff). Equivalence,
the gate-level runs and the whole sign-off have not seen the cloned gates.
The 8 trunks routed with the signals miss the requirement that every clock
trunk lie on met4 and met5 at double width.
