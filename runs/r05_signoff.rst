.. ============================================================================
.. r05_signoff.rst   the first whole sign-off run, on run r05's layout
.. ============================================================================

==============================================
Run r05 in sign-off: the first whole sign-off
==============================================

1. What was run
===============

``signoff run signoff/stk.toml`` (signoff 1.6d, every check, both modes, the
three corners) on run r05's final database and GDS (flow scripts of commits
575e8c6 to 9226a30, RTL of 89666ba), with its own output folder. It took
1 h 46 min on this machine; the DRC deck alone took 66 min and LVS 33 min.
The project's own checks were not run with it. Paths that touch the SRAMs
rest on the typical-only SRAM views, so their slack is an estimate.

2. Verdict
==========

::

    SIGNOFF FAIL stk (not signed off): 21 passed; failed: routing, antenna,
    drc, lvs, parasitics, slack, clocks, electrical, record; not applicable:
    frozen, rebuilt, levels, faults

Passed: lock, design, bench, size, coverage, structure, mutants, equiv,
crossings, gatesim, grid, corners, placement, macros, power, exceptions,
constrained, sdc, ir, rtl, goals. The main figures of the run:

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
Setup slack, func, ss_100C_1v60        -0.342 ns
Hold slack, func, ff_n40C_1v95         +0.025 ns
Setup slack, shift, ss_100C_1v60       -12.063 ns
Hold or removal slack, shift (worst)   -6.362 ns
Clock latency (mean), clock skew       4.20 ns, 5.43 ns
Worst clock-pin slew, typical corner   546 ps (limit 150 ps)
Power (typical)                        136.1 mW, an estimate
Static IR drop                         0.69% (12.5 mV), an estimate
Router violations                      297
Utilization                            50.8%
=====================================  ===========================

3. Misses and their causes
==========================

Each failing check below is quoted from the run's log, shortened, with the
cause that was read from its reports.

Routing, DRC and LVS:

::

    fail rules/Short/met3: 123 ... _025109_ and inst:u_ab1.u_macro
    fail rules/Metal_Spacing/met5: 45 ... VGND and _025109_
    fail opens: 3 of 115485 signal nets open: clknet_6_47__leaf_stk_clk_port_regs ...
    fail rule/m5.1: 5 of 'm5.1 : min. m5 width : 1.6um'
    fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 188 faults at the macro's edge

The shorts, the met5 spacing markers and the macro-edge faults come from the
nets that cross u_ab1 and g_ob[3] (runs/r05_route.rst). The three opens are
trunk nets with the double-width rule whose met5 pieces the router left
narrow and unjoined.

Antenna: 406 nets over the ratio, since repair was off.

Electrical:

::

    fail slew/func/ss_100C_1v60: 510 pins over; worst u_vb0.u_macro/din0[30] 1.525 ns
    fail capacitance/func/ss_100C_1v60: 14 pins over; worst g_ob[2].u_ob.u_macro/dout1[20] 38.14 fF
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         out_ready, ras_rst_n, scan_en, stk_rst_n

The flow had repaired slew and capacitance on placement estimates only; the
routed wires of the SRAM data inputs and read outputs are longer. No stage
buffered the input ports; scan_en and test_mode, held by case analysis in
placement, were never repaired (test_mode reached 1.40 ns of slew).

Slack:

::

    fail setup/func/ss_100C_1v60: -0.34249 ns, u_join_cap.seq_arc_cap[0] to u_join_cap.look_cos[6]
    fail output_setup/shift/ss_100C_1v60: -12.063 ns, scan_en to scan_out[7]
    fail removal/shift/ss_100C_1v60: -6.3625 ns, ras_rst_n to u_ras_reset_sync.stage1/RESET_B
    fail hold/shift/ss_100C_1v60: -4.9183 ns, u_async_fifo.write_gray[0] to
         u_async_fifo.g_write_sync[0].u_sync.stage1/D

The shift-mode setup miss is the scan_en net: repair had built it as a chain
of about 60 load buffers in series (30 ns from the port to the last flop).
The shift-mode hold and removal misses come from the test clock's path to
the ras_clk registers: the tree builder hung the clock multiplexer's test
input on a leaf of the stk_clk tree and balanced it with 15 delay buffers,
so the ras_clk registers were clocked about 4.7 ns after the stk_clk
registers (the clocks check's port skew). The functional setup miss is
0.23 ns worse than the flow's own reading of the same routing, which had
taken one SPEF with the flow's nominal extraction rules for both corners.

Clocks:

::

    fail slew/func/tt_025C_1v80: 546.39 ps (at most 150), scan_lockup_0/GATE_N; 37 of 8586 pins over
    fail port_skew/shift/ss_100C_1v60/test_clk: 4.7373 ns (at most 1.5)

Record: runs/signoff.csv had no row yet.

4. Fixes that followed
======================

Run r06 (runs/r06_route.rst) carries the fixes: no net may join two gaps of
a macro column, every input port has a buffer, scan_en gets a buffer tree,
test_mode is repaired with its case freed, repair keeps 20% margins, the
test clock input moves up the stk_clk tree, register clock pins on branch
nets move to leaves, clock trees are built to 0.22 ns at the slow corner,
extraction uses the kit's corner rules, the ECO stage repairs slew and
capacitance, and antenna repair runs after detailed routing.
