.. ============================================================================
.. interface.rst   Mayweed-STK ports, beats, registers and output
.. ============================================================================

=====================================
Mayweed-STK interface specification
=====================================

1. Overview
===========

Mayweed-STK strokes flattened paths. The tessellator writes one 48-bit beat
per cycle into the input port on stk_clk. Each beat is either a vertex or a
configuration beat. The block writes triangle-strip vertices, four to a
128-bit word, to the rasterizer port on ras_clk. The two clocks are
asynchronous. All figures that a testbench needs are given in this document
and in the "Mayweed-STK datapath specification".

2. Ports
========

The port list is fixed. Every port is sampled or driven on the rising edge of
the clock named in the table.

=============  =====  =====  =========  ==============================================
Port           Dir    Width  Clock      Function
=============  =====  =====  =========  ==============================================
stk_clk        in     1                 core, SRAM and input clock, 80 MHz; test clock
ras_clk        in     1                 rasterizer port clock, 74.25 MHz
stk_rst_n      in     1      async      stk_clk domain reset, active low
ras_rst_n      in     1      async      ras_clk domain reset, active low
in_valid       in     1      stk_clk    input beat valid
in_ready       out    1      stk_clk    input beat accepted when high with in_valid
in_data        in     48     stk_clk    vertex or configuration beat
out_valid      out    1      ras_clk    output word valid
out_ready      in     1      ras_clk    output word taken when high with out_valid
out_data       out    128    ras_clk    four strip vertices
test_mode      in     1      static     1 in every test mode, 0 in functional mode
scan_en        in     1      stk_clk    scan shift enable
scan_in        in     8      stk_clk    scan chain inputs
scan_out       out    8      stk_clk    scan chain outputs
=============  =====  =====  =========  ==============================================

A transfer takes place on a rising edge where valid and ready are both high.
The tessellator must hold in_data stable while in_valid is high and in_ready
is low. in_valid may fall before a transfer, and the beat is then not taken.
out_valid, once raised, stays high with out_data unchanged until
out_ready is seen, except while a reset acts (section 7).

test_mode and scan_en must be 0 in functional mode. In test mode the ras_clk
domain runs on stk_clk and every reset synchronizer is bypassed.

3. Input beats
==============

Bit 47 selects the beat type. The two formats are given below.

=======  ===============================  ==============================
Bits     Vertex beat (bit 47 = 0)         Configuration beat (bit 47 = 1)
=======  ===============================  ==============================
46       first vertex of a subpath        ignored
45       last vertex of a subpath         ignored
44       subpath is closed (with 45)      ignored
43       last vertex of the path (w. 45)  register address bit 3
42:40    ignored                          register address bits 2:0
39:32    ignored                          ignored
31:16    y, S12.4                         ignored
15:0     x, S12.4                         register value
=======  ===============================  ==============================

Coordinates are two's complement with four fraction bits (S12.4), so the
range is -2048.0 to 2047.9375 pixels.

3.1 Subpaths and paths
----------------------

A subpath runs from a vertex with bit 46 set to a vertex with bit 45 set. A
beat with both bits set is a subpath of one point. Bit 44 on the last vertex
closes the subpath, and bit 43 on the last vertex ends the path. A path is a
sequence of subpaths that the rasterizer draws as one strip.

Streams that break these rules are handled as follows.

- A vertex with bit 46 set while a subpath is open ends the open subpath as
  an open subpath, without a path end, and starts a new one.
- A vertex with bit 46 clear while no subpath is open starts a subpath.
- Bits 44 and 43 are ignored on a vertex without bit 45.

3.2 Segments
------------

Each pair of consecutive vertices of a subpath forms a segment. A segment of
zero length (two equal vertices) is dropped, and the vertex that follows it
forms its segment with the earlier point. A closed subpath adds a closing
segment from its last vertex to its first, unless the two are equal. The
last segment then ends at the first vertex and takes the closing segment's
place in the closing join.

A subpath without a segment of non-zero length draws nothing. Its bits 45 to
43 still act, so the path end of section 5.3 is written.

4. Configuration registers
==========================

A configuration beat writes one register. The value takes effect at the first
vertex of the next subpath, never inside the subpath that is open when the
beat arrives. A beat between two subpaths therefore applies to the next
subpath, and a beat inside a subpath is held until that subpath has ended.
The registers and their reset values are listed below.

=======  ===============  ======  ======  ============================================
Address  Register         Format  Reset   Function
=======  ===============  ======  ======  ============================================
0        half_width       U12.4   0x0010  stroke half-width w in pixels
1        join_style       2 bits  0       0 miter, 1 bevel, 2 round, 3 bevel
2        cap_style        2 bits  0       0 butt, 1 square, 2 round, 3 butt
3        miter_limit      U8.8    0x0400  ratio of miter length to half-width
4        dash_count       4 bits  0       active dash entries, 0 for a solid stroke
5        dash_offset      U12.4   0       distance walked before the first entry
6, 7     reserved                         written values are ignored
8 to 15  dash_entry0..7   U12.4   0       dash and gap lengths in pixels
=======  ===============  ======  ======  ============================================

Values outside the supported range are limited when the beat is accepted.

- half_width above 0x0FFF (255.9375 pixels) is taken as 0x0FFF. Zero is taken
  as 0x0001.
- miter_limit below 0x0100 is taken as 0x0100 (1.0), and above 0x1000 as
  0x1000 (16.0).
- dash_count above 8 is taken as 8.
- Only bits 1:0 of join_style and cap_style, and bits 3:0 of dash_count, are
  stored. dash_count is limited after its bits 3:0 are taken, so 0x13 gives
  3 and 0x0F gives 8.

A dash pattern whose active entries sum to zero is drawn as a solid stroke.
The dash pattern restarts at every subpath.

5. Output words
===============

5.1 Word format
---------------

Each out_data word holds four vertices. Vertex 0 is sent first.

==========  ================
Bits        Content
==========  ================
31:0        vertex 0, {y, x}
63:32       vertex 1, {y, x}
95:64       vertex 2, {y, x}
127:96      vertex 3, {y, x}
==========  ================

x and y are S12.4 and are saturated to the coordinate range.

5.2 Strip
---------

The words of all paths form one continuous vertex stream, which the
rasterizer draws as a triangle strip: every three consecutive vertices form a
triangle. The exact vertex order of bodies, joins and caps is given in the
datapath specification. The stream obeys these rules.

- Every piece of a path (the stroke of a subpath, a dash, or a deferred start
  cap) begins with its first vertex twice and ends with its last vertex twice,
  so the triangles between two pieces have no area.
- A path therefore begins by repeating its first vertex and ends with at least
  one repeat of its last vertex.
- The last word of a path is padded with further copies of its last vertex.
  It is written as soon as the path end is processed, without waiting for
  more input.
- A path that draws nothing writes no word.
- Every triangle lies inside the union of the bodies, joins and caps of its
  own piece, up to the rounding of the vertices. The triangles of a join lean
  only on its own two sub-segments, also where one of them is shorter than the
  half-width.

5.3 Path end
------------

A vertex with bits 45 and 43 set ends the path. All vertices of the path are
then written to the output banks and sent, padded as in section 5.2, without
any further input.

6. Throughput and latency
=========================

The block accepts one vertex beat every two stk_clk cycles in steady state.
in_ready can be low in any cycle, and the tessellator must wait. The
guaranteed figures are listed below. They hold while the rasterizer takes one
word per ras_clk cycle.

==================================  =============================================
Figure                              Value
==================================  =============================================
Sustained segments, miter or bevel  one every 2 stk_clk cycles
Round join or cap of K arc points   ceil(K / min(ROTATORS, 2)) extra cycles
Dash boundary                       1 extra cycle each
Closing segment of a subpath        1 extra segment slot (2 cycles)
Configuration beat                  1 cycle each (23 cycles for miter_limit,
                                    whose threshold is divided out), plus 1
                                    cycle per changed register at the next
                                    subpath's first vertex
Join latency                        at most 24 stk_clk cycles
==================================  =============================================

A round join or cap adds exactly the cycles in the table, where K is its
number of arc points as defined in section 5.8 of the "Mayweed-STK datapath
specification". The two round caps of an open subpath are two such items, and
the other vertices of that subpath end are written within the two cycles of
the next subpath's first vertex, as they are with butt caps. With ROTATORS of
2 or 3 they can take one cycle more. A dash boundary adds one cycle whether it
falls inside a segment or in the walk of dash_offset, and outside the cases
at the end of this section a dashed subpath adds no other cycle.

Joins drawn as fans write two words per segment, and round arcs with ROTATORS
of 2 or 3 write up to one word per cycle, more than the rasterizer port takes.
The 512-word output ring absorbs such runs. Once it is full they go at one
word per ras_clk cycle.

The figures leave out the read-back of a subpath's start (section 8). The
join and cap generator requests it when the subpath's first sub-segment
reaches the generator, and takes the subpath's end no earlier than two cycles
after the grant, which waits for a cycle with no bank write. The wait is
hidden for a subpath of two segments or more, and for one of a single segment
behind that segment. A first vertex that waits for the read-back of the
subpath two before it is not covered, so runs of short subpaths are accepted
at a lower rate.

The join latency is counted from the cycle in which the input accepts the beat
that completes segment i+1 to the cycle in which the word that holds the first
vertex of join i is written to the output banks. For a miter join that vertex
is the tip, and for a bevel join it is the first vertex of segment i+1. The
bound holds for every miter or bevel join of a solid subpath, whatever work of
earlier subpaths is still in the pipeline, and for joins whose words wait for
ring space. Closing joins are excluded. With nothing ahead, a join is written
22 cycles after its beat, and a join before a closing segment, which the last
vertex completes, 24 cycles after that vertex.

in_ready is held low in an open solid subpath with miter or bevel joins
while the output ring holds 448 words or more, or while a segment taken now
would reach the join and cap generator behind more work than the bound
leaves room for. The window writer counts the generator's cycles of the
work ahead, the arc points of round joins and caps and the pieces of dashed
segments included, so outside the cases below the hold releases a beat as
soon as its segment would find the generator free, and the generator keeps
setting the rate.

The block takes more cycles than the table in the four cases below. In each
the covered subpath behind the work waits at its second beat. The figures
are cycles for one subpath of the work and the covered subpath behind it,
measured on the throughput cases thr_a, thr_b, thr_d and thr_e of the test
vectors with the RTL of commit 8e8ced6, against the allowance of the table.

=====  ==================================================  ========  =========  ==========
Case   Work ahead of the covered subpath                   ROTATORS  Measured   Allowance
=====  ==================================================  ========  =========  ==========
thr_a  a dashed subpath with round joins, whose arcs fall  1, 2, 3   169        158
       where the dash is on and are not known ahead, so
       the covered subpath waits until the generator has
       finished that subpath's end
thr_b  round joins with no arc point, behind which the     1, 2, 3   129        124
       covered subpath still waits up to 5 cycles for the
       arc bound
thr_d  square caps of a subpath with half_width above      1, 2, 3   41         40
       about 1,970 raw units, unless both segments at the
       cap lie within 14 degrees of the same axis
thr_e  a dashed subpath whose segments are longer than     1, 2, 3   134        127
       the dash entries, whose pieces must all reach the
       generator before a covered beat is taken
=====  ==================================================  ========  =========  ==========

The window writer bounds the arc points of a solid subpath's round joins from
the segment vectors, so a join whose turn lies just short of a multiple of the
arc step can be counted one point high. The turns concerned lie within 0.45
degrees of the step for most steps, and within 1.3 degrees at most. The
covered subpath behind can then wait one cycle more for each such join with
ROTATORS of 1, and with ROTATORS of 2 or 3 for each one whose K is even. In
thr_c, whose joins of 3 points turn 0.54 degrees short of the fourth step, a
pair takes 206 cycles against 208 with ROTATORS of 1 and 178 against 180 with
2 or 3. The latency bound holds in every one of these cases. Each miter or
bevel join of their solid subpaths is written 22 cycles after its beat.

The output bank write precedes the word's appearance at out_data by the drain
latency, which is at least 5 stk_clk cycles plus 3 ras_clk cycles (102.9 ns)
and at most one ras_clk cycle more, while the FIFO is empty.

7. Resets
=========

Each reset is asserted asynchronously in its own domain and released
synchronously by a two-flop reset synchronizer. stk_rst_n is asserted
asynchronously on the read side of the FIFO as well, through a reset
synchronizer of its own on ras_clk, so out_valid falls as soon as stk_rst_n
falls and no word written while the reset acts is offered. The stk_clk side
sees ras_rst_n through a two-flop synchronizer and applies it as a
synchronous clear. The minimum length and the effect of each reset are
listed below.

=============  ============================  ============================================
Reset          Minimum low time              Effect
=============  ============================  ============================================
stk_rst_n      16 stk_clk and 16 ras_clk     clears the stroker pipeline, the
               cycles (216 ns at the         configuration registers, the output ring
               specification's periods)      and the FIFO; in_ready and out_valid low
ras_rst_n      16 stk_clk and 16 ras_clk     clears the FIFO and the output ring and
               cycles                        restarts the output stream; out_valid low
both           16 cycles of each clock       everything above
=============  ============================  ============================================

The detailed behaviour is as follows.

- in_ready is low while stk_rst_n is low and at the first four rising edges
  of stk_clk after stk_rst_n rises. The first beat can be taken at the fifth.
- out_valid is low while either reset is low and at the first four rising
  edges of ras_clk after the later of the two releases. A word that was valid
  but not taken is lost.
- After stk_rst_n alone, the ras_clk side first sends a fence word, made of
  four copies of the last vertex that it sent before the reset, if it has
  sent any vertex since its own last reset. The new stream then starts, and
  begins by repeating its first vertex, so no triangle joins old and new
  vertices.
- After ras_rst_n alone, the stk_clk side discards the output ring and the
  words held in the FIFO. The stroker pipeline keeps its state, and the
  vertex stream restarts with the next vertex that the packer takes, which is
  sent twice. Vertices of a path that were already packed are lost. While
  ras_rst_n is low the packer takes no vertex, so the stroker stalls and
  in_ready falls once its stages are full.
- After both resets the new stream starts as after stk_rst_n alone, with its
  first vertex twice and without a fence word.
- Words that are discarded are never sent later.
- The configuration registers return to their reset values only on stk_rst_n.

8. Shared resources
===================

Several requests can meet on one resource. The outcome of each case is
listed below.

==========================================  =========================================================
Case                                        Outcome
==========================================  =========================================================
Vertex bank write against the read-back     The write takes the cycle; the read-back waits. The two
of the same bank                            parities never meet, because of the busy flags.
Attribute bank write against the            The write takes the cycle and the read-back waits for a
read-back                                   cycle with no write to either attribute bank. AB0 and
                                            AB1 are written from different stages, so the wait can
                                            last a few cycles; it affects throughput only.
First vertex of a subpath whose parity is   The beat is accepted and held, and in_ready stays low
still busy                                  until the join and cap generator has read back the
                                            earlier subpath of that parity.
Output ring full                            The packer stops; the join and cap generator, the dash
                                            walker, the direction unit and the window writer stop in
                                            turn, and in_ready goes low.
Output ring read against write of the       The drain reads only words that the packer has
same word                                   completed, so one address is never read and written in
                                            the same cycle.
FIFO full                                   The drain stops reading the ring.
Configuration beat against segments in      The beat changes only the window writer's pending copy.
flight                                      It reaches the other units as a token at the next
                                            subpath's first vertex, behind every segment of the
                                            earlier subpath, so the order is the stream order.
Configuration beat against a zero-length    The zero-length segment is dropped; the beat is handled
or one-point subpath                        as for any other subpath.
Two resets released in either order         Order free: the stream restarts as for both together.
==========================================  =========================================================
