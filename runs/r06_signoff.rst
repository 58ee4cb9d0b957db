.. ============================================================================
.. r06_signoff.rst   run r06 to GDS and through make signoff
.. ============================================================================

=====================================================
Run r06 in sign-off: the first run of make signoff
=====================================================

1. What was run
===============

``make signoff SIGNOFF_FLAGS=--record ECO_REPAIR=0`` on run r06's routed
database (runs/r06_route.rst), with the flow scripts of commit e61da98 and
these settings, committed with this record: the antenna stage checks only
(``antenna_iterations 0``), and the ECO stage passes the database on unchanged
(``ECO_REPAIR=0``). The make target built the antenna stage, extraction at
both corners, the ECO stage, the final views with fill, GDS and the final
report, and then ran ``signoff run signoff/stk.toml`` (signoff 1.6d, every
check, both modes, the three corners) with the project's own checks beside it.
Sign-off took about 73 minutes; the machine also ran a detailed route with
twelve threads (run r07) for most of that time. Paths that touch the SRAMs
rest on the typical-only SRAM views, so their slack is an estimate.

Why the ECO was off: with repair on, the stage repaired setup from -0.831 to
+0.033 ns, hold from -0.493 to +0.100 ns and 177 slew and 17 capacitance
misses (66 buffers, 83 hold buffers, 142 resized cells, 688 nets to
reroute), but the router then stopped with::

    [ERROR DRT-1231] Pin u_window_writer.g_entry\[1\].value\[0\]$_DFFE_PN0P_/RESET_B does not have access point

on a flop that the repair had neither moved nor resized, with unchanged
neighbours. The stage was given padding for the new cells and a second
attempt in the same session that first removed the wire of that pin's net;
the second attempt went from 1,430 to 34,222 violations within its first
iteration and was stopped. In a session of its own, started from the
repaired database with that net's wire removed, the router passed the same
point without the error (a trial with three threads, stopped after its first
iteration at 2,538 violations). The ECO stage now routes in sessions of its
own (flow/eco_route.tcl); run r07 is its first use.

2. Verdict
==========

::

    SIGNOFF FAIL stk (not signed off): 19 passed; failed: power, ir, record;
    open: routing, antenna, drc, lvs, parasitics, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, bench, size, coverage, structure, mutants, equiv,
crossings, grid, gatesim, macros, corners, placement, constrained,
exceptions, sdc, rtl, goals. Against run r05's sign-off
(runs/r05_signoff.rst):

=======================================  ===================  ===================
Figure                                   r05s                 r06s
=======================================  ===================  ===================
Setup slack, func, ss_100C_1v60          -0.342 ns            -0.831 ns (33 endpoints)
Hold slack, func (worst corner)          +0.025 ns            -0.376 ns (scan_in[7] to SCD)
Setup slack, shift                       -12.063 ns           met
Removal slack, shift (worst)             -6.362 ns            -2.166 ns (ras_rst_n)
Kit DRC deck markers                     127                  8
LVS                                      188 wires on SRAM    2 shorts
                                         met2, 3 opens
Router checker (routing check)           239 shorts, 3 opens  7 shorts, 16 met1
                                                              and 1 met4 / 2 met5
                                                              short markers
Antenna nets                             406                  429 (no repair)
Slew misses, ss_100C_1v60                510                  160
Capacitance misses, ss_100C_1v60         14                   10
Register clock pins over 150 ps (tt)     37 (546 ps)          26 (187 ps)
Nets without parasitics                  3 opens              24 port nets
=======================================  ===================  ===================

The misses, as the tool gives them:

- routing: 7 shorts, all at the north-east corner of u_ab1 (731 to 741 um,
  1,007 to 1,011 um, nets net22915, net26465, net28987, net30149 and
  scan_en_tree_l0_519_net) and at two met5 stubs of net30085 and net30056
  at the faces of g_ob[2] and g_ob[3]; the 24 router violations left by
  detailed routing.
- drc: m1.2 3, m1.7 1, m5.2 3, npc.2 1, at the same places; npc.2 at
  (1904.94, 422.80).
- lvs: 2 shorts, the same two places (VGND with net30085; net22915 with
  net28987 and net26465).
- antenna: 429 nets, no repair in this run.
- parasitics: 24 nets without parasitics at each corner, the port nets of
  scan_in and in_data[39:32]. Their buffers are named after bus ports
  (scan_in[7]_port_buffer, scan_in[7]_buffered); the escaped names in the
  SPEF do not match when it is read back.
- power and ir: stopped for the same reason ("instance
  scan_in\[7\]_port_buffer:X not found"). The antenna stage now renames those
  buffers and nets (scan_in_7__port_buffer) before any extraction.
- slack: func setup -0.831 ns (u_async_fifo.u_ras_reset_sync.stage2 to
  u_packer.space, 33 endpoints), func hold -0.376 ns at ss_100C_1v60
  (scan_in[7] to u_async_fifo.storage[4][60] SCD), shift removal -2.166 ns
  (ras_rst_n to u_ras_reset_sync.stage2 RESET_B, 28 endpoints) and shift
  hold -0.438 ns (ras_rst_n to the first stage of the FIFO's reset
  synchronizer). The ECO that would repair them was off.
- electrical: 160 slew misses at ss_100C_1v60 (worst _192418_/B1,
  1.618 ns), 10 capacitance misses (worst u_ab0.u_macro/dout0[3],
  33.59 fF against 27.56 fF).
- clocks: port skew of stk_clk 0.820 ns against 0.5 ns in func
  (u_async_fifo.storage[4][60] clocked at 5.399 ns, mean 4.58 ns); 26
  register clock pins over 150 ps at tt_025C_1v80 (worst
  u_dash_walker.split_ny_1[6] CLK, 187 ps).
- record: the pending row stk:record had nothing under it; runs/signoff.csv
  was written by this run.

3. Own checks
=============

Run by ``make signoff`` beside the sign-off run, on build/flow/final.odb:

======================  ======  ==============================================
Check                   Result  Figures
======================  ======  ==============================================
check-scan-shift        PASS    8 chains of 1,073 or 1,074 flops shift through
check-reset-x           PASS    no control output unknown after reset
check-clock-tree        FAIL    slow corner, both modes: 355 clock network
                                pins over 0.35 ns, worst 0.487 ns at the
                                inputs of the clkbuf_leaf_4xx buffers of one
                                net; fast corner passes. stk_clk insertion
                                4.005 to 5.918 ns (skew 1.913 ns) at the slow
                                corner, 1.533 to 2.256 ns at the fast one;
                                ras_clk 2.706 to 3.392 ns (slow)
check-routing-layers    FAIL    trunk 47.00% (188 trunk nets), 32 data nets
                                with 117 shapes above met4
check-final-floorplan   PASS    chains, keep-outs, pin sides, orientation
======================  ======  ==============================================

The routing-layer check printed a utilization of 95.86%: it counted the
decap cells, which the flow's merged LEF gives class CORE. The check and
the flow's report now leave them out by name.
