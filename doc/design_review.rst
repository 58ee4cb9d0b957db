.. ============================================================================
.. design_review.rst   Mayweed-STK plan review findings
.. ============================================================================

===============================
Mayweed-STK design review table
===============================

1. Findings
===========

The plan was reviewed against the requirements by reviewers with no part in
it, who worked concrete cases through it. Each finding below was fixed in the
plan before design work began. The last column names the test or run that
covers it. Bench runs are the plusargs entries of the top-level testbench
(``+test=NAME``), and flow checks are listed in the runs table.

====  ==========================================  ========  ==========================================  ==============================================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================================
1     Closed triangle (0,0), (10,0), (10,10),     High      The sign of the cross product selects the   model/check_geometry.py (outer side and
      w = 2, miter: the tip lands on the inner              outer side for the tip, the bevel's outer   coverage); bench runs joins and mix
      corner (8,2) and the outer corner                     vertices and the arcs
      (12,-2) is not covered
2     Open subpath with w = 2 and round caps,     High      Configuration travels as tokens in stream   bench run config
      then a beat setting w = 6 and butt caps:              order and takes effect at the next
      the first subpath's last join and caps                subpath's first vertex
      are drawn with the new values
3     Three two-vertex subpaths at one beat per   High      A busy flag per parity, set at a first      bench run short
      cycle: the third overwrites VB0 entry 0               vertex and cleared after the read-back; a
      before the first subpath's start cap                  first vertex of a busy parity waits
      reads it back
4     Stepping rotators give one arc point        High      Each rotator forms point k directly from    bench run caps (figure round_cycles_excess)
      every two cycles, so w = 16 caps take                 the start offset and a per-width table of
      twice their allowance                                 cos(k theta) and sin(k theta)
5     No end-of-path mark: the last word of a     High      Bit 43 marks the path's last vertex; the    bench run pathend
      frame waits in the packer while the                   packer pads and writes the word
      tessellator idles
6     A reset asserted asynchronously into the    High      ras_rst_n is asynchronous only in its own   bench runs reset_stk, reset_ras and reset_both
      running domain loses a vertex mid-                    domain, and the stk_clk side applies a
      handshake or changes out_data inside the              synchronized copy as a synchronous clear.
      rasterizer's capture window                           stk_rst_n also clears the FIFO's read side
                                                            at once (row 54), so out_valid can fall
                                                            inside the capture window, and the
                                                            integration notes ask for out_ready low
                                                            then
7     After a stroker-only reset the rasterizer   Medium    The ras_clk side first sends a word of      bench run reset_stk (zero-area check)
      joins old and new vertices in one                     four copies of the last vertex sent; every
      triangle                                              stream after a reset repeats its first
                                                            vertex
8     Dash count 2 with both entries zero: the    High      The pattern length is summed when the       bench run dashes
      walker splits at distance 0 forever                   configuration is applied; a zero sum is
                                                            drawn solid
9     Read ports of OB0 and OB3 face a margin     High      A band of at least seven rows between       floorplan check (bands); sign-off
      without rows, so dout1 wires carry 34 to              every macro and the core edge               electrical check (capacitance)
      118 fF against the 27.56 fF limit
10    SRAM address and mask pins carry a 0.04     High      The flow's repair reads Liberty copies      own check check_sram_slew (0.15 ns, both
      ns transition limit that no cell meets                that hold these pins to 0.15 ns, and        corners and modes, final database)
                                                            sign-off holds them to the SDC's 0.75 ns
                                                            under [[timing.macro_pin]]
11    The SRAM read window was budgeted at 5.5    Medium    Budget 4.5 ns; every read lands in a flop   sign-off setup slack on macro read paths
      ns; it is about 4.6 ns                                with no logic in front; slack marked as an  (an estimate)
                                                            estimate
====  ==========================================  ========  ==========================================  ==============================================

2. Second review
================

A second reading of the plan found the cases below. Each held for the plan as
it stood, and each was settled in the interface and datapath specifications.

====  ==========================================  ========  ==========================================  ==============================================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================================
12    A one-point subpath, or A, B, B with the    High      Every subpath sends an end record down the  bench run short
      end on the second B, forms no segment                 pipeline, even without a segment; it
      that carries the end, so the busy flag                clears the busy flag and carries the path
      is never cleared and the input hangs                  end
13    Two paths abut in one strip: the last       High      Every piece starts and ends with a doubled  bench runs pathend and mix; zero-area check
      vertices of path A and the first of path              vertex, so every path begins and ends with  in the reset runs
      B form triangles with area                            a repeat
14    A beat inside a subpath changes the join    High      A configuration beat takes effect at the    bench run config
      at the vertex before it, because the join             next subpath's first vertex
      is computed after the token arrives
15    At one beat per cycle the backlog grows     High      The window writer issues at most one        bench run workload (figure
      and the join latency exceeds 24 cycles                segment every two cycles                    join_latency_cycles)
16    In a capture cycle the path from a          High      scan_en is left free in the shift mode's    sign-off timing, shift mode, both corners
      stk_clk-tree flop into a ras_clk-tree                 constraints, so capture paths between the
      synchronizer is timed by no mode                      trees are checked for hold
17    A start-up per round join halves the        Medium    The rotators run as a pipeline beside the   bench run caps (figure round_cycles_excess)
      throughput of short curved joins                      miter path, and the throughput rule has no
                                                            start-up allowance
====  ==========================================  ========  ==========================================  ==============================================

3. Implementation review
========================

The first full layout and its sign-off (runs r11 to r12s) were read against
the specification's targets. The cases below were found, each with the fix
that answers it and the run that closes it or, where it is still open, the
run that measured it last.

====  ==========================================  ========  ==========================================  ==============================================
No.   Failing case                                Severity  Fix                                         Closed by
====  ==========================================  ========  ==========================================  ==============================================
18    The bench put round joins and caps 2        Medium    Arc points and dash boundaries counted by   bench runs joins, caps and dashes
      cycles over ceil(points / ROTATORS)                   the bit-exact model for each case; the      (round_cycles_excess -0.184,
      from an outdated arc table and real                   excess printed per item in a steady         dash_cycles_excess -0.060)
      normals; dash boundaries had no figure                window
19    Subpath ends waited two cycles for the      Low       Busy flag cleared at the grant, end record  bench runs joins and short (two 2-vertex
      read-back, and a dash offset walk took a              taken a cycle earlier; the offset walk      subpaths in 15 cycles, not 17)
      cycle that is no boundary                             ends on the segment's first step
20    A dash piece shorter than the half-width    Medium    A join beside a short sub-segment is drawn  model/check_geometry.py (139 of 139)
      is overdrawn by up to 0.47 px beside a                as a fan round the join point (datapath
      miter; solid short segments by up to                  section 5.6)
      83.6 px
21    212 clock pins over 0.35 ns at the slow     High      The project's own clock trees: leaf groups  run r15 (5 pins at 0.355 ns on the
      corner; the tree builder's last branches              and star levels with one buffer a child,    placement estimate; routed figures open)
      drive 10 to 23 cluster buffers over up to             gates at their loads' centre, SRAM clock
      1,300 um                                              pins driven beside the face
22    Trunk wire on met4 and met5 at double       High      Trunks routed first and alone with met1 to  open (96.86% in run r18's detailed
      width 76.29%; 45 data nets on met5                    met3 blocked away from their pins, kept     routing, no data net above met4; 100.00%
                                                            fixed; signals on met1 to met4; trunks in   after trial t18's grouped trunk stage)
                                                            groups with windows apart (trial t18)
23    703 overflow at the SRAM top faces          High      Macro top edges on the gcell grid           run r15 (0 overflow)
                                                            (-grid_origin had no effect)
24    Every ECO and fix round rerouted every      Medium    Trunks keep their wires; the routers find   open (run r15 stopped before its ECO)
      trunk and could bring back a cleared                  them without guides
      violation
25    One antenna net left by the fix stage       High      Diode rounds with rerouting in the antenna  open (run r15 stopped before its antenna
      (111 nets after detailed routing); its                stage after detailed routing                stage)
      diodes reached the gate's met1 wire only
      through met2
26    The floorplan sized the core anew from      High      The frozen core is a setting, and the       run r15 floorplan (die 3100.40 x 2091.68 um)
      each netlist: with the changed RTL the                floorplan keeps it
      die grew to 3108.68 x 2097.12 um, over
      the frozen outline (runs r15a and r15b)
27    Trunks with a long met4 run to one gate     High      Diodes beside the loads of trunks over 300  run r15 trunk routing (0 antenna nets)
      break the antenna ratio, up to 5,559                  um before routing, a new session with
      against 400 on the 940 um ras_clk port                diodes at any pin still over, and a
      wire, and no later stage may reroute a                repeater every 250 um on the ras_clk port
      trunk                                                 wire
28    Detailed routing stopped on 16 pins         High      The wires that the antenna repair leaves    run r16 (no pin without access; detailed
      without an access point (DRT-1231, runs               on the signal nets once the trunks have     routing stopped at 2,258 violations in
      r15 and r15d)                                         wires are removed before detailed routing   its twelfth iteration, open)
29    The incremental reroute after the repair    Medium    Repair and final global routing in          run r16 (5_1_repair and 5_1_grt)
      on the global routes stopped on a gcell               sessions of their own
      usage below zero (GRT-0228, run r15c)
30    Trunk pins under or beside a met4 strap     Medium    Trunk cells moved 2 um clear of the         run r16 trunk routing (2 violations, both
      left met4 spacing violations, and a                   straps; guards drawn over pin shapes        against the stage's own guards)
      guard over a pin's box covered the
      ras_clk multiplexer's trunk pins
31    Detailed routing stalled with 94.5% of its  High      Placement blockages at the six channel      run r17 (5 violations after 21
      violations at the channel mouths on the               mouths, 50 um deep, clear of the SRAM       iterations in 59 minutes)
      SRAM columns' inner edges (run r16)                   clock pins on the inner edge
32    Detailed routing redrew trunk wire in       High      Every trunk wire written FIXED before each  run r18 (detailed routing clean, trunk
      violations (trunk figure 96.86% to                    detailed routing after the trunk stage,     figure unchanged; antenna stage's three
      95.73%), and the antenna stage's routing              ROUTED after it; trunk guides cleared       rounds clean, no trunk open)
      left five trunks open (DRT-0206, run r17)             after each antenna repair
33    The ECO's repair stopped on a net whose     Medium    The net is named and kept out of the        run r18 ECO (setup -0.435 to +0.039 ns in
      global route it could not read (RSZ-0074,             repair with its cells in a new session;     the repair's reading, one net kept out)
      run r18)                                              the fix stage does the same
34    Sign-off's routing check found 61 met4      High      Obstructions over the fixed trunks' met4    run r20s (no trunk-to-signal violation;
      spacing violations between trunks and                 and met5 shapes at their drawn size during  a trial on run r18's final database went
      signals that the router did not report;               each later detailed routing (commit         from 106 violations to 0)
      it took the fixed trunks at default width             4d9662f)
35    The views stage found no port timing for    Medium    Reset pins timed to their synchronizers'    run r22s (views committed; the reset
      the reset inputs' setup arcs in the                   recovery paths behind the unclocked         groups agree to 0 ps at every corner,
      timing model (run r18)                                endpoints (commit 9c1cb2a)                  row 43)
36    Two trunks 1.0 um apart on met5, where      High      Trunk pairs found on the drawn shapes and   run r22s (no trunk pair too close; run
      1.6 um is needed (run r18); 34 such pairs             drawn again in the trunk stage; earlier     r21: 1 pair; run r19: 34)
      between groups in run r19's grouped                   groups under obstructions of their shapes
      trunk stage; the router reported none
37    SRAM inputs 224 um from their drivers at    High      A buffer beside each SRAM input whose       run r22s (no SRAM input over the antenna
      the median, up to 1,213 um; diodes piled              driver is over 20 um away, and repeaters    ratio or slew limit; the shift-mode path
      up on such nets (32 on one) and 51 slew               on wires over 1,500 um (500 in run r20),    of run r20s at +1.258 ns)
      misses (run r18)                                      before the repair on the global routes
38    Three clock gates' inputs at 0.354 ns on    Medium    A net that reaches a gate is a trunk, with  run r22s (port skew passes; gate inputs
      one leaf net 770 um from its driver (run              the trunk rule (commit 0a47097, run r21);   0.361 ns in the ECO's estimate, row 42;
      r18)                                                  run r20 tried ECO clock buffers instead     every pin at most 0.35 ns routed)
39    A trunk drawn again alone came back 1.4     High      Both trunks of such a pair drawn again in   run r22s (no trunk pair too close; run
      um from the fixed trunk beside it on met5             one session (commit f8f287c)                r20s: 2 markers; other routing misses
      (run r21)                                                                                         open, runs/r22_route.rst section 6)
40    The second fix round sized the ras_clk      High      No cell with a pin on a trunk is sized for  run r22 (three fix rounds through)
      multiplexer for its select pin's antenna              an antenna pin (commit eeb0ca5)
      ratio, and the incremental global router
      stopped on an assertion (run r21)
41    A met4 trunk beside an SRAM data input      High      SRAM met4 pins of other nets guarded by     runs r25s and r26s (no marker at an SRAM pin)
      left six markers that no later router                 2.0 um while the trunks route (commit
      could clear (runs r21 and r22)                        bcdf6a0)
42    The ECO leaves three gate clock pins at     Medium    The tree builder to join the gates nearer   run r26 (gate clock pins at most 0.31 ns in
      0.361 ns on one trunk, 600 um from its                their loads, or balanced by arrival (trial  the ECO's reading, every clock pin at most
      clkbuf_16 (run r22)                                   t22)                                        0.35 ns routed; skew 0.833 ns, open)
43    The context check's reset group compared    Medium    Clocked path ends only, on both sides; the  runs r20 and r22 (reset group 0 ps at every
      a path to a blocked multiplexer input                 views take the flat path's recovery margin  corner); run r26s (input group within 4 ps,
      with the model's recovery arc                         (commit d314afa)                            row 51)
44    A fourth fix round lost 0.69 ns on the      Medium    Not adopted; the flow keeps three rounds    open (trial p22)
      reroute of a load split behind a clkbuf_2
      (trial p22)
45    A trunk shorted to a VPWR strap on met4     High      A trunk in a router violation with a        run r25s (LVS clean); open in run r26s
      in its trunk group, left by the trunk                 supply strap drawn again after the last     (clk_u_ob_read_gate_u_icg_s0_1_net on met1,
      stage and found by LVS (run r22s)                     group (commit 1fb816b)                      drawn again and left, row 48)
46    Three met5 markers that no router           High      Trunk spacing to the supply straps and      runs r25s and r26s (no met5 marker)
      reported: two trunks beside supply                    within one trunk (a notch the net does not
      straps, a 1.3 um notch in one trunk                   fill) searched on the drawn shapes, and
      (run r22s)                                            such trunks drawn again (commit a34a24f)
47    Trunks drawn again in one session ran       High      Trunks drawn again are grouped by their     run r25 (trunk figure 100.00%, no shape off
      through each other's pin windows: 15                  pin windows, a session each, as in the      the rule); run r26: 1 shape, row 48
      shapes on met1 to met3 beyond 2.0 um of               first drawing (commit a4e9bad)
      their pins (run r23), 9 in run r22
48    Short met5 runs of a trunk 1.56 um from a   High      Met5 straps and the met5 of trunks routed   runs r25 and r25s (no strap, notch or trunk
      supply strap, as if drawn at the default              already guarded by 0.8 um while trunks      pair case); open in run r26s (a met4 pair 0.03
      width; a 1.3 um notch within one trunk;               route; a notch filled by a patch of the     um apart and a met1 short to VPWR, both on
      each came back when drawn again (run r23)             net (commits 2b4bd38, a4e9bad)              redrawn trunks)
49    Register clock pins at up to 151.85 ps at   High      Leaf buffers clkbuf_16; the ECO buffers     run r26s (clocks pass)
      tt_025C_1v80 against sign-off's 150 ps on             leaf pins over 0.23 ns at ss_100C_1v60
      clkbuf_8 leaves (runs r22s, r25s)                     (commit 989bc5a)
50    Gate clock pins on clk_stk_s1_4_net at      High      A repeater half way for a gate beyond       run r26 (every clock pin at most 0.35 ns on
      0.36 ns on sign-off's extraction, where               reach of every net (commit 989bc5a); the    the flow's extraction; run r25: 15 pins at
      the own check read under 0.35 ns with its             own check reads the flow's extraction of    0.356 ns)
      own extraction (run r22)                              each corner (commit 9119926)
51    Input pin nets up to 344 um long to their   Medium    The ECO puts a buf_4 beside each input pin  run r26s (context check: input group within 4
      first load; the views' port slack 22 ps               whose net runs more than 50 um (commit      ps)
      off the flat timing's (run r22s)                      e24059e)
52    Fix-round split buffers legalized on an     High      Own detour check                            open (run r26s: 1 net, 16 pins over 0.75 ns)
      SRAM face, their nets routed round the                (scripts/report_detours.tcl, commits
      macro: 2,122 and 1,975 um for about 370 um            2a1d527 and 78ec811); the split point is
      (run r22s), 1,990 um for 482 um (run r26s)            not yet kept out of the macros
53    The detour check counted antenna diodes as  Medium    Diodes do not count toward the limit        run r26's final database (the check finds the
      pins and left run r26's detour, seven                 (commit 78ec811)                            net)
      diodes on it, out of its 8-pin limit
54    After stk_rst_n fell, out_valid stayed      High      stk_rst_n clears the FIFO's read side       bench run reset_stk (falls at five phases of
      high for up to three ras_clk edges, and a             asynchronously through a reset              ras_clk, with a word waiting)
      word that the reset had overwritten could             synchronizer of its own on ras_clk (commit
      be sent                                               4932708)
55    Segments queued behind a full output ring   High      The window writer holds beats while the     bench runs joins (fan joins behind a full
      or an earlier subpath's round caps, and               ring is nearly full or the caps' generator  ring) and caps (a join behind round caps)
      their joins reached the banks 36 to 92                cycles are still ahead (commit c7bfda5)
      cycles after the beat
56    Miter tips up to 367 raw units from the     High      Past 90 degrees the tip is where the outer  model/check_geometry.py (158 cases, joins near
      exact tip at limit 16, and strips drawn               edges of the two bodies meet, from the      the limit at four half-widths and five
      outside the join, from fraction bits                  exact segment vectors, and every tip is     limits), bench vectors
      dropped before the division by 1 + cos and            pulled in by 2^-13 of its length (commit
      the normals' own length error                         3deb1b2)
57    The goal bench_cycles_per_segment_overall:  Medium    Not met. A miter_limit waits 23 cycles for  open (signoff/pending)
      the workload takes 2.583 cycles per                   its divider, and a schedule of the
      segment over the whole run against 2.0                workload with one beat a cycle and one
                                                            segment per two cycles gives 2.049 at best
58    Row 10 said that the SDC holds the SRAM     Medium    Own check check_sram_slew on the final      open until a final database is checked
      address and mask pins to 0.15 ns, but only            database, both corners and modes, in make
      the flow's repair copies of the Liberty               signoff
      do, and nothing measured the final
      database
59    The window writer's age hold cost 18 to 20  High      The window writer counts the sequencer      bench windows of mark 6 in runs caps, dashes
      cycles a subpath behind square or round               cycles of the records ahead and takes a     and joins; strict latency lines for joins into
      caps, dashed and round-joined subpaths, 3             covered beat only when its segment would    a closing segment
      cycles for a closing miter fan, and let               find the sequencer free (commits bf90aff
      the join before a closing segment reach               to 8e38578)
      the banks 25 or 26 cycles after the last
      vertex
60    The count took about 2 cycles a dash        High      Walker cycles counted apart, a dashed       bench runs dashes (two windows) and caps
      boundary behind dashed subpaths, 1 cycle a            floor behind long walks, the second window  (half_width 1736)
      subpath behind the square caps of a wide              of a near-axis bevel given back, the count
      stroke, and wrapped at 4096 behind long               held at 4095 (merge c51bbec)
      dashed walks
61    The next covered subpath waited for the     High      The arc points of each round join of a      bench run joins (two windows); mutants of the
      end of a round-joined subpath, whose arc              solid subpath are bounded from its segment  bound survive (open, signoff/pending)
      points only the sequencer knew: 15 cycles             vectors in the window writer
      a pair                                                (rtl/stk_arc_bound.v, merges 8578219 and
                                                            545823b)
62    Pieces of a round-joined dashed subpath     Medium    Pieces ahead of the unsettled end are left  scratch random streams only; no bench case yet
      charged after its end lifted the count to             out of the count (commit 0466a35)
      4095, and covered beats then waited about
      4,000 cycles with nothing in the pipeline
63    Shift hold missed by 0.018 ns on two FIFO   Medium    Stage 5_6_shift repairs shift hold on the   trial t32 (+0.051 ns); open until a signed-off
      read paths once routed; no stage after the            routed database (commit 8c7897a)            layout
      tree stage timed mode shift (run r32s)
64    A level-1 clock trunk of 870 um hub to hub  High      Star wires over 700 um get a repeater half  trial t32c (tree stage); open until a layout
      drawn 1,685 um long, 0.567 ns of slew (run            way, gated trees too (commit 3fb9b77)
      r32)
65    The worst setup path ran from the dash      Medium    The kind is read through a pointer copy of  open until a layout
      walker's read pointer through its buffer              its own (commit dd69cb2)
      tree to the record kind that steers the
      generator's stage 1 operands (trial t33,
      -0.795 ns at the tree stage)
66    The output FIFO's eight write gates each    High      A gate whose loads are all registers is     run r35 through global routing (0 to 54
      had a tree of its own over one strip at               cloned once per leaf group and stands at    router violations a trunk group); open until
      the east edge; the trunk stage left 100               the leaf level (commit 9e03ba6)             a layout of it is signed off
      to 269 router violations in each of its
      last groups (run r34), and global routing
      stopped on ODB-0373 on commit c5ab5e2
67    Global routing's antenna repair stops       Medium    The trunk stage routes a trunk left within  the check seen to fail on a trunk group
      (ODB-0373) where it would give a                      the margin with the signals; global         database with a trunk made do-not-touch
      do-not-touch trunk a diode                            routing names any trunk pin within the      (runs/r35_route.rst, section 2); run r35's
                                                            margin (FLW-0069) before the repair         global routing passed it and its repair
                                                                                                        (section 3)
68    The window writer's path from its queue     High      Not fixed. A cycle-exact rewrite with the   open (runs/r37_route.rst, section 1;
      pointers to in_ready_q misses setup by 1.0            queue heads in flops (commit 723741e)       signoff/pending)
      to 2.0 ns once placed (runs r35 to r37).              gains 0.4 ns without wires and takes the
      In run r36 it has 45 cells, 11 of them                floorplan to 50.1% utilization, so it is
      placement buffers, over about 1,000 um                left out
      south of the input port
69    The arc bound counted a round join one      Medium    The turn is measured to 12.8 units and the  extra bench run thr_c; make bench-rotators
      point high within about 0.77 degrees short            reach to 4 units, with a mantissa of
      of an arc step, 26 cycles a pair over the             1/theta for each class (commit 9e9a4be). A
      allowance in thr_c                                    band of about 0.45 degrees remains
70    The pointer copy of row 65 did not close    Medium    The walker's output head is kept in flops   open (sign-off r37s: -1.038 ns at
      the path from the dash walker to the                  (commit fef1a91). The generator's operand   u_join_cap.s1_xx_low[23])
      generator's stage 1 products (-1.55 ns at             select and multiplier remain on the path
      run r35's global routing)
71    The tree stage's test clock tap joined the  High      Not fixed. The tap must choose among nets   open (signoff/pending stk:equiv)
      test clock multiplexer to a net behind the            of the ungated stk_clk tree
      output banks' read clock gate, so in test
      mode the ras_clk tree is gated and the
      clocks of the 187 ras_clk registers differ
      from the netlist's (sign-off r37s,
      equivalence)
72    The ECO's clock leaf buffers behind leaf-   Medium    Not fixed. Leaf groups small enough for a   open (signoff/pending trunk_share)
      level gates turn 42 gate nets into trunks,            gate to meet the leaf limit, or a trunk
      which it routes with the signals: trunk               route for such a net
      figure 99.52% (run r37)
====  ==========================================  ========  ==========================================  ==============================================
