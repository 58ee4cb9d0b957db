.. ============================================================================
.. r33_route.rst   run r33 and trial t33: the mended input hold
.. ============================================================================

========================================
Run r33 and trial t33
========================================

Trial t33 builds the RTL of commit 8578219 (branch int33, the first merge
of the mended input hold, before the arc bound's area was cut) with the
flow of commit a90d110, in a clean clone with ``make all`` on cores 0 to
7 and build folder /var/cache/stk-build-t33. It was stopped in its trunk
stage once the RTL had changed. Run r33 builds the RTL of commit 856a6d0
from synthesis in build folder /var/cache/stk-build-r33, in the same way
(a first start on commit a1f9515 was stopped in its global placement when
the floorplan check failed on that RTL).

1. Trial t33
============

Slack is the flow's own reading at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), in ns.

==============  ========  ===================================================
Stage           Time (s)  Figure
==============  ========  ===================================================
synth                     126,677 cells, floorplan utilization 50.2%
3_place         262       setup -1.795 (TNS -118.4), hold +0.160
4_cts           395       setup -0.795 (TNS -48.2), hold +0.100
4_shift         68        hold repair for mode shift
5_0_trunks                stopped in its second round
==============  ========  ===================================================

Against run r32 the tree stage read 0.31 ns worse (TNS -48.2 against
-3.49). Its worst path starts at the dash walker's read pointer::

    u_dash_walker.out_read$_DFFE_PN0P_/CLK     3.70
    u_dash_walker.out_read$_DFFE_PN0P_/Q       4.66
    ... five buffers of the pointer's tree ...
    _191613_/Y (o21ai_0)                      15.74
    u_join_cap.s1_ox_low[18]$_DFFE_PP_/D      -0.79 slack (VIOLATED)

The pointer selects every field of the walker's two output entries, and
its buffer tree took about 2 ns before the record kind (bit 135 of the
entry) reached the decode that steers the operands of the generator's
stage 1 products. Commit dd69cb2 reads the kind through a pointer copy of
its own. A logic-only timing of that commit's synthesized netlist no longer
lists the stage 1 products among the five worst paths (worst 9.86 ns at a
rotator register). Run r32's sign-off miss (-0.002 ns) lay on the same
family of paths.

The floorplan utilization of 50.2% was over the check's limit of 50.0%.
The arc bound was rebuilt in about half its area (merge 545823b), which
left 50.0004% and the check still failing (CI's placement of commit
a1f9515). Commit 856a6d0 writes each entry of the output FIFO on a gated
clock of its own, which drops 1,024 recirculation muxes: 3,003,162 um2 of
cells synthesized (ROTATORS = 1, with the SRAMs), utilization 49.75%.

2. Run r33
==========

Run r33 stopped with its machine, and its build folder was not kept, so
none of its figures is recorded. Run r34 builds the same RTL and flow
again (runs/r35_route.rst).

3. Not checked
==============

Trial t33's trunk and routing stages did not run, and no layout of the
arc bound's smaller version has been timed yet.
