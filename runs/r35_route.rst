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
in a clean clone on cores 8 to 14 (0 to 7 from its trunk stage on, once
run r34 was stopped), build folder /var/cache/stk-build-r35,
which starts from copies of run r34's synthesis, floorplan and placement
(the stages rerun on a change of their inputs' content, and commit
9e03ba6 changes none of theirs).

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
5_0_trunks      8,274     failed at the start of its second round
                          (FLW-0052, below)
==============  ========  ===================================================

The gates of the eight FIFO entries, 21 to 25 an entry, stand at the
centres of their leaf groups, within x = 2,882 to 3,044 um and y = 508 to
1,354 um.

The worst setup path of the tree stage, in both runs, runs from
u_window_writer.walk_read[1] to u_window_writer.in_ready_q (-1.52 ns in
run r34, -1.49 ns in run r35), inside the window writer and clear of the
FIFO.

The trunk stage of run r35 makes nine groups of 555, 454, 332, 185, 61,
16, 9, 3 and 2 nets, against run r34's ten of 564, 467, 341, 193, 74, 31,
20, 12, 8 and 1. Its groups read:

=====  ======  ===================  ==============================
Group  Nets    Router violations    Of them against the blockages
=====  ======  ===================  ==============================
1      555     13                   13
2      454     17                   11
3      332     0                    0
4      185     41                   28
5      61      54                   43
6      16      9                    5
7      9       6                    5
8      3       2                    1
9      2       6                    2
=====  ======  ===================  ==============================

4. Not checked
==============

Run r35's trunk stage of commit 9e03ba6 failed, so global routing (where
commit c5ab5e2 stopped) and every later stage are still to be seen. Its
first round drew 37 trunks again, in six groups (against 113 in run r34),
and ended with 61 router violations (47 of them against the stage's
blockages only), 2 antenna nets and 4 gate pins within 30% of a ratio:
u_ras_clock_mux.u_mux/A0 (1,046.43), ras_clk_repeater_3/A (427.85),
ras_clk_repeater_1/A (373.84) and
u_async_fifo.g_entry\[1\].u_write_gate.u_icg_clone_16/CLK (4.72). The
second round stopped at once (FLW-0052): it read the pins file as a Tcl
list, which dropped the backslashes of the escaped clone name, so the pin
was not found. Commit 494b0ac reads the file line by line; a
session of OpenROAD found all four pins on run r35's shift database that
way. The trunk stage then has to run again from its first round. The
fallback that routes a trunk left within the antenna margin with the
signals has not been taken by any run. The scan shift simulation, the
four-state reset simulation, equivalence and the gate-level runs have
not seen the cloned gates, and no stage after the tree stage has timed
them.
