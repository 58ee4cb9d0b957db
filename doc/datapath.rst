.. ============================================================================
.. datapath.rst   Mayweed-STK arithmetic, strip order and unit streams
.. ============================================================================

===================================
Mayweed-STK datapath specification
===================================

1. Conventions
==============

This document defines every result of the stroker bit for bit. The RTL and
the reference model both follow it.

- ``a >>> k`` is an arithmetic right shift, which rounds towards minus
  infinity. ``a >> k`` is a logical right shift of an unsigned value.
- ``sat16(v)`` limits v to the range -32768 to 32767.
- Raw coordinate units are 1/16 pixel (S12.4). A normal component is S1.14,
  so 16384 stands for 1.0.
- Every intermediate is wide enough that no bit is lost before the stated
  shift or saturation.

2. Window writer
================

For consecutive vertices P = (x0, y0) and Q = (x1, y1) of a subpath:

::

    dx = x1 - x0            17-bit signed
    dy = y1 - y0            17-bit signed

A segment with dx = dy = 0 is dropped. Segments are issued to the direction
unit at most once every two cycles, closing segments included.

The vertex banks store each subpath's vertices at their index within the
subpath. Index 256 and above wrap to 2 (entries 0 and 1 are kept). Even
subpaths use VB0 and odd subpaths VB1. The attribute banks are addressed by
{parity, segment index}, with the same wrap.

Derived configuration values are computed by the window writer from its
pending register copy and sent with the configuration token.

::

    thr      = floor(2^32 / miter_limit^2)          17 bits, U2.15
    arc      = smallest c in 0..8 with half_width <= 16 * 2^c
    dash_sum = sum of dash_entry[0 .. dash_count-1]  19 bits
    solid    = (dash_count == 0) or (dash_sum == 0)

3. Direction unit
=================

3.1 Squared length and normalization
------------------------------------

::

    s   = dx*dx + dy*dy                    34-bit unsigned, 1 <= s < 2^34
    lz  = leading zeros of s in 34 bits
    k   = lz >> 1                          0 .. 16
    m   = s << (2k)                        34 bits, m[33:32] != 0
    mt  = m[33:18]                         16 bits, U2.14, in [1, 4)
    dxs = (dx << k) >>> 2                  16-bit signed, S1.14
    dys = (dy << k) >>> 2                  16-bit signed, S1.14

3.2 Reciprocal square root
--------------------------

The seed table is indexed by ``idx = m[33:26]`` (64 to 255, 192 entries).
For each index:

::

    y0[idx] = round(32768 / sqrt((idx + 0.5) / 64))      U0.15
    c[idx]  = round(32768 * (y0[idx] / 32768)^3)         U0.15

``round`` is round half up. One Newton step gives y1 in U0.15 (the value is at
most 1):

::

    p   = mt * c[idx]                      U2.29
    y1  = ((3 * y0[idx]) >> 1) - (p >> 15)

3.3 Normal and length
---------------------

::

    nx  = -((dys * y1) >>> 15)            S1.14
    ny  =  ((dxs * y1) >>> 15)            S1.14
    len = (mt * y1) >> (13 + k)           17 bits, U13.4

The normal points to the left of the direction of travel. The unit direction
is d = (ny, -nx). The direction unit writes {ny, nx} to AB0 at the segment's
attribute address.

4. Dash walker
==============

With ``solid`` set, every segment passes as one drawn piece with no split.
Otherwise the walker keeps an entry index j, the distance r left in the
current entry, and a drawn state ``on``.

At the first segment of every subpath the walker sets j = 0, r =
dash_entry[0] and on = 1, and then walks dash_offset without drawing. The
walk through a segment of length len, starting at distance t = 0, repeats
the following step once per cycle:

::

    if r > len - t:           the rest of the segment lies in this entry
        emit [t, len] if on
        r = r - (len - t)
        next segment
    else:                     an entry boundary at t + r
        emit [t, t + r] if on and r > 0
        t  = t + r
        j  = (j + 1) mod dash_count
        r  = dash_entry[j]
        on = not on

A boundary that falls exactly on the segment's end is taken before the next
segment starts, so that segment begins in the new state, and the empty
interval [len, len] is not emitted. At an open subpath's end such a boundary
ends the piece, and no end cap is drawn. A segment shorter than about 1/16
pixel has len = 0, and its interval [0, 0] draws the whole segment from P to
Q. The offset walk takes one cycle for every entry boundary that it crosses,
so dash_offset should stay below the pattern's total length. The point at
distance t from P is

::

    point(t) = ( sat16(x0 + ((t * ny + 8192) >>> 14)), sat16(y0 + ((t * -nx + 8192) >>> 14)) )

with point(0) = P and point(len) = Q exactly. An emitted sub-segment carries
its own end points and the segment's normal. It starts a new piece when it
begins at a boundary, or at the start of a subpath, or when the segment before
it ended off. It ends its piece when it ends at a boundary.

The walker writes {on at the segment's start, 14 zero bits, len} to AB1 at the
segment's attribute address, as bits 31, 30:17 and 16:0.

5. Join and cap generator
=========================

5.1 Offsets
-----------

For a sub-segment from P to Q with normal n, and half-width w (U8.4 raw):

::

    ox = (w * nx + 8192) >>> 14        oy = (w * ny + 8192) >>> 14
    L0 = P + o    R0 = P - o    L1 = Q + o    R1 = Q - o

Every vertex sum is formed in 18 bits and saturated with sat16.

5.2 Body
--------

A sub-segment's body is the four vertices L0, R0, L1, R1 in that order.

5.3 Turn classification
-----------------------

A join at Q lies between the sub-segment ending at Q (normal n) and the next
one starting at Q (normal n'):

::

    dot   = nx*n'x + ny*n'y         S3.28
    cross = nx*n'y - ny*n'x         S3.28
    dots  = dot >>> 14              S1.14

- Straight: cross = 0 and dots > 0. No join vertex is emitted.
- Left turn: cross > 0. The outer side is the right side, s = -1, and arcs
  turn counter-clockwise, dir = +1.
- Right turn or reversal: cross <= 0. The outer side is the left side, s = +1,
  and arcs turn clockwise, dir = -1.

The outer corners are O1 = Q + s*o (end of the first sub-segment) and
O0' = Q + s*o' (start of the next).

5.4 Miter join
--------------

With a = 16384 + dots, the join is a miter when ``2*a >= thr``, and a bevel
otherwise. A turn of up to 90 degrees (dots >= 0) takes its tip along the
bisector. A sharper turn takes it where the outer edges of the two bodies
meet, because the bisector's divisor a then magnifies the direction and
length errors of the normals by up to half the square of the miter ratio.
Both forms share one reciprocal and one multiply:

::

    bisector (dots >= 0):
        z   = 1 when a < 32768, else 0
        an  = a << z
        nt  = 2^(16 + z)
        vx  = (w * (nx + n'x)) >>> 13                     16-bit signed
        vy  = (w * (ny + n'y)) >>> 13
        f   = (0, 0)

    edges (dots < 0):
        norm(u) = u << (16 - bitlen(|ux| | |uy|))
        (vx, vy) = norm(D)     (bx, by) = norm(D')        17-bit signed
        c   = vx*by - vy*bx                               34-bit signed
        cz  = 33 - bitlen(|c|)                            0 to 6
        an  = (|c| << cz) >> 17
        gx  = (w*n'x - w*nx) >>> 10                       20-bit signed
        gy  = (w*n'y - w*ny) >>> 10
        g   = gx*by - gy*bx                               37-bit signed
        nt  = ((c < 0 ? -g : g) << cz) >>> 18             22-bit signed
        f   = o

    both:
        ix  = an[14:9]                                    an[15] = 1
        r0  = round(65536 / (1 + (ix + 0.5) / 64))        U0.16 seed table, 64 entries
        e   = ((an * r0) >> 16) + 4
        q0  = (nt * r0) >>> 14
        q   = (q0 * (65536 - e)) >>> 17
        tx  = (q * vx + 2^17) >>> 18
        ty  = (q * vy + 2^17) >>> 18
        T   = ( sat16(Qx + s*(fx + tx)), sat16(Qy + s*(fy + ty)) )

``bitlen(u)`` is the position of the highest set bit plus one. D and D' are
the vectors (dx, dy) of the whole segments that the two sub-segments belong
to, and for the closing join D' is the first segment's vector. A dash split
point is rounded and would tilt the edge, so the sub-segment's own end points
are not used.

On the edges, T lies at s*(g/c)*norm(D)/16 from the outer corner O1, and
q/2^14 is that quotient. The edges are taken through Q + s*w*n and
Q + s*w*n' before the offsets are rounded, and T is then placed from the
rounded O1. A miter on the edges has 2*a >= 256, so its turn is at least 7
degrees short of a reversal. The magnitude of c is then at least 2^26, so
cz <= 6, and nt fits in 22 bits.

The 4 added to e shortens the tip by 2^-13 of its distance. The length error
of the normals moves the meeting point of the edges out along the bisector by
up to about that fraction, and the shortfall keeps the tip inside the exact
miter.

The join emits the one vertex T, unless section 5.6 draws it as a fan.

5.5 Bevel join
--------------

A bevel join emits no vertex. The strip triangles between the two bodies cover
the bevel, unless section 5.6 draws it as a fan.

5.6 Joins beside short sub-segments
-----------------------------------

The triangles of a miter or bevel join reach past Q to the inner corners
Q - s*o and Q - s*o'. Each inner corner lies w times the sine of the turn past
Q along the other sub-segment, so the join stays inside the stroke only where
that sub-segment is at least as long. A shorter sub-segment, such as a dash
piece cut just past a vertex, would leave part of a triangle outside the
stroke, and the join is then drawn as a fan around Q. The inner reach h, and
the test of a sub-segment from (x0, y0) to (x1, y1), are

::

    h     = (w * |cross >>> 14|) >> 14              U12.4
    short = (x1 - x0)^2 + (y1 - y0)^2 < h^2

A miter join leans on both sub-segments and becomes a fan when either of them
is short. A bevel join leans on the sub-segment before it for a left turn and
on the one after it for a right turn, and becomes a fan when that one is
short. A straight continuation has h = 0 and never becomes a fan.

The fan takes the place of the join's vertices as listed below.

=====  ==================  ==============
Turn   Miter               Bevel
=====  ==================  ==============
Left   Q, T, Q, O0'        Q, O0'
Right  O1, Q, T, O0'       O1, Q, O0'
=====  ==================  ==============

For a left turn O1 is R1, the last vertex of the body before the join. The
strip then holds the triangles (Q, O1, T) and (Q, T, O0') of a miter, or
(Q, O1, O0') of a bevel. Every other triangle of the join has no area,
because Q lies on the line from L1 to R1 and on the line from L0' to R0'.

The generator passes at most four vertices per cycle. A fan and the body after
it fit in the two cycles of a segment slot, except for a sub-segment that also
ends its piece at a dash boundary, which takes a third cycle. A closing join
drawn as a fan takes two cycles.

5.7 Arc tables
--------------

For each width class c (0 to 8) the arc step is

::

    theta_c = 2 * acos(1 - 0.125 / 2^c)

and the table holds, for k = 1 to 56:

::

    cos_c[k] = round(16384 * cos(k * theta_c))   when k * theta_c < pi
    sin_c[k] = round(16384 * sin(k * theta_c))   when k * theta_c < pi
    cos_c[k] = -16384, sin_c[k] = 0              otherwise

``round`` is round half away from zero, applied to the double-precision
result of exactly these expressions (the reference model's arc_table
function generates the RTL's table). One entry falls exactly on a half:
cos_5[1] = 16129. The half-width selects the class ``arc``
of section 2. The step keeps half of the quarter-pixel chord error in reserve
for the rounding of the normal, the offset and the arc point, so the polygon's
chord error stays under a quarter pixel at the top of every class.

5.8 Arc points
--------------

An arc around centre C starts at the offset vector v (raw units) and turns in
direction dir. Its points are, for k = 1 to K,

::

    A_k.x = sat16(Cx + ((vx*cos_c[k] - dir*vy*sin_c[k] + 8192) >>> 14))
    A_k.y = sat16(Cy + ((dir*vx*sin_c[k] + vy*cos_c[k] + 8192) >>> 14))

For a join, K is the number of k with ``cos_c[k] > dots``. For a cap, K is the
number of k with ``cos_c[k] > -16384``. The cycles that the arc output of a
join or cap takes are given in the "Mayweed-STK interface specification",
section 6 (Throughput and latency).

A record has either arcs or a miter tip, never both. The first rotator
therefore also forms the tip products q*vx and q*vy of section 5.4 for a
record without arcs, with its sine held at zero, and the tip has no
multipliers of its own.

5.9 Round join
--------------

A round join at Q emits O1, then the pair (Q, A_k) for k = 1 to K, then Q and
O0', where v = s*o and C = Q. That is 2K + 3 vertices.

5.10 Caps
---------

The end cap follows the last body of an open subpath, at its last point Q with
offset o. The deferred start cap is drawn at the subpath's end as a piece of
its own, at the first point P0 with the first normal n0 and offset o0.

========  ===================================================  =========================================
Style     End cap (after L1, R1 of the last body)               Start cap piece (before doubling)
========  ===================================================  =========================================
butt      nothing                                              no piece
square    Q + o + (oy, -ox), Q - o + (oy, -ox)                 P0 + o0 - (o0y, -o0x), P0 - o0 - (o0y, -o0x),
                                                               P0 + o0, P0 - o0
round     Q + o, (Q, A_k) for k = 1..K, Q, Q - o;              P0 + o0, (P0, A_k) for k = 1..K, P0, P0 - o0;
          v = o, dir = -1                                      v = o0, dir = +1
========  ===================================================  =========================================

The end cap is drawn when the subpath is open and its last sub-segment ends
at the subpath's end in the drawn state. The start cap piece is drawn when the
subpath is open, cap_style is not butt, and the subpath starts in the drawn
state (bit 31 of AB1 entry 0). Dash boundaries inside a subpath get no cap.

5.11 Closing join
------------------

A closed subpath whose closing sub-segment ends drawn at P0, and whose first
sub-segment starts drawn, gets the join of section 5.3 between the closing
sub-segment's normal and n0, followed by the two vertices P0 + o0 and
P0 - o0. The join is drawn as a fan under the rule of section 5.6, with the
first sub-segment as the one after it.

5.12 Read-back
--------------

The generator reads entry 0 of the subpath's vertex bank (P0), of AB0 (n0)
and of AB1 (the drawn state at the start) when the subpath's first
sub-segment reaches it, or at the subpath's end when no sub-segment did. It
then clears the parity's busy flag. A subpath without a segment clears its
flag without a read.

5.13 Piece order
----------------

The generator's vertex stream for one subpath is, in order:

1. For each drawn sub-segment: the join before it (when it continues a
   piece), then its body. A sub-segment that starts a piece emits its first
   vertex twice.
2. At a piece end inside the subpath: the last vertex again.
3. At the subpath's end, for an open subpath: the end cap, the piece end
   (last vertex again), then the start cap piece with its first and last
   vertices doubled. For a closed subpath: the closing join and its two
   vertices, then the piece end.
4. At a path end: the packer pads the last word with copies of the last
   vertex.

6. Output packer and drain
==========================

The packer fills 128-bit words with vertices in stream order and writes each
full word to the four output banks (vertex j of the word to OB j) at the ring's
write address. At a path end it pads the word with copies of the last vertex
and writes it. The ring holds 512 words.

The drain reads words in order from port 1 of the banks and passes them to the
eight-entry asynchronous FIFO, whose read side drives out_valid and out_data.

7. Unit streams
===============

Units are joined by valid/ready streams. A record moves on a rising edge where
valid and ready are both high. Every boundary has a skid register, so ready
can be registered without losing a record. Each stream carries records of
three kinds in stream order, selected by the two-bit kind field.

====  ==========  ================================================================
Kind  Name        Meaning
====  ==========  ================================================================
0     segment     one segment (or, after the dash walker, one drawn sub-segment)
1     config      one configuration register update, applied at a subpath start
2     end         the end of a subpath, sent even when it formed no segment
====  ==========  ================================================================

The fields of each stream are listed below. A field that a kind does not use
is don't care.

==================  ======  ===========  ====================================================
Field               Width   Kinds        Meaning
==================  ======  ===========  ====================================================
x0, y0              16, 16  segment      start point P (S12.4)
x1, y1              16, 16  segment      end point Q (S12.4)
dx, dy              17, 17  seg., end    Q - P of the whole segment (window writer and
                                         dash walker streams). An end record on the
                                         dash walker stream carries the vector of its
                                         subpath's first segment.
nx, ny              16, 16  segment      unit left normal, S1.14 (after the direction unit)
length              17      segment      segment length, U13.4 (direction unit stream only)
parity              1       seg., end    subpath parity (bank select)
index               8       segment      segment index within the subpath, wrapped as in
                                         the window writer section (attribute address)
first               1       segment      first segment (sub-segment) of its subpath
closing             1       segment      closing segment of a closed subpath
piece_start         1       segment      sub-segment begins a new piece (walker stream)
piece_end           1       segment      sub-segment ends its piece at a dash boundary
addr                4       config       register address
value               16      config       register value, already limited as in the
                                         interface specification
derived             20      config       thr (address 3), arc in bits 3:0 (address 0),
                                         {solid, dash_sum} (addresses 4, 8 to 15)
closed, path_end    1, 1    end          the subpath's bits 44 and 43
empty               1       end          the subpath formed no segment
==================  ======  ===========  ====================================================

For the dash walker's stream, x0, y0, x1 and y1 are the sub-segment's own end
points, and dx and dy stay those of the segment. The walker passes drawn sub-segments only, and first is set on the
sub-segment that starts at the subpath's first point.

The join and cap generator passes vertices to the packer as up to four
vertices per record (count 0 to 4, vertex j in bits 32j+31 to 32j as {y, x}),
with a path_end flag that makes the packer pad and write the current word
after the record's vertices.

7.1 Latency budget
------------------

The latency target allows 24 cycles from the input's acceptance of a beat
(cycle 0) to the output bank write of the join's first vertex. The budget is
shared out as follows. Each figure counts from the cycle in which a unit takes
a record to the first cycle in which its result is valid at its output.

=====================  ======  ===========================================
Unit                   Cycles  Output valid in cycle
=====================  ======  ===========================================
Window writer          1       1
Direction unit         9       10
Dash walker            1       11
Join and cap gen.      10      21
Output packer          2       23 (write enable high in this cycle)
Margin                 1
=====================  ======  ===========================================
