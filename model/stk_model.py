#!/usr/bin/env python3
# ============================================================================
# stk_model.py   bit-exact Mayweed-STK stroker reference model
# ============================================================================

import math
import sys
from collections import namedtuple
from fractions import Fraction

# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def leading_zeros(value, bits):
    return bits - value.bit_length()


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def round_half_away(value):
    if value >= 0:
        return math.floor(value + Fraction(1, 2))
    return -math.floor(-value + Fraction(1, 2))


# ----------------------------------------------------------------------------
# Reciprocal square root seeds
# ----------------------------------------------------------------------------

RSQRT_FIRST = 64
RSQRT_LAST = 255


def rsqrt_seed_entry(idx):
    # y0 = round(32768 / sqrt((idx + 0.5) / 64)) with round half up, in integers:
    # the largest n with (2n - 1)^2 * (2 idx + 1) <= 2^39.
    limit = 1 << 39
    n = int(32768 / math.sqrt((idx + 0.5) / 64)) + 2
    while (2 * n - 1) ** 2 * (2 * idx + 1) > limit:
        n -= 1
    return n


def rsqrt_table():
    """(y0, c) for idx = 64 to 255, entry j holding idx 64 + j."""
    table = []
    for idx in range(RSQRT_FIRST, RSQRT_LAST + 1):
        seed = rsqrt_seed_entry(idx)
        table.append((seed, round_half_up(seed ** 3, 1 << 30)))
    return table


RSQRT_TABLE = rsqrt_table()
RSQRT_SEED = {idx: pair[0] for idx, pair in enumerate(RSQRT_TABLE, RSQRT_FIRST)}
RSQRT_CUBE = {idx: pair[1] for idx, pair in enumerate(RSQRT_TABLE, RSQRT_FIRST)}

# ----------------------------------------------------------------------------
# Reciprocal seeds for the miter tip
# ----------------------------------------------------------------------------

RECIP_SEED = [round_half_up(65536 * 128, 129 + 2 * ix) for ix in range(64)]

# ----------------------------------------------------------------------------
# Arc tables
# ----------------------------------------------------------------------------

ARC_STEPS = 56
ARC_CLASSES = 9


def arc_theta(arc_class):
    return 2 * math.acos(1 - 0.125 / 2 ** arc_class)


def arc_table():
    """(cos, sin) for every class 0 to 8 and k = 1 to 56, entry k - 1 holding k."""
    table = []
    for arc_class in range(ARC_CLASSES):
        theta = arc_theta(arc_class)
        row = []
        for k in range(1, ARC_STEPS + 1):
            if k * theta < math.pi:
                # Fraction takes the double exactly, so a half-way value is
                # rounded away from zero and not by a second float rounding.
                row.append((round_half_away(Fraction(16384 * math.cos(k * theta))),
                            round_half_away(Fraction(16384 * math.sin(k * theta)))))
            else:
                row.append((-16384, 0))
        table.append(row)
    return table


# Rows are indexed by k, with the unused k = 0 entry holding (16384, 0).
ARC_TABLE = arc_table()
ARC_COS = [[16384] + [pair[0] for pair in row] for row in ARC_TABLE]
ARC_SIN = [[0] + [pair[1] for pair in row] for row in ARC_TABLE]

# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

JOIN_MITER = 0
JOIN_BEVEL = 1
JOIN_ROUND = 2
CAP_BUTT = 0
CAP_SQUARE = 1
CAP_ROUND = 2


def limit_register(address, value):
    value &= 0xFFFF
    if address == 0:
        return max(1, min(0x0FFF, value))
    if address in (1, 2):
        return value & 3
    if address == 3:
        return max(0x0100, min(0x1000, value))
    if address == 4:
        # Bits 3:0 are stored first and the stored count is then limited to 8.
        return min(8, value & 0xF)
    if address in (6, 7):
        return None
    return value


class Config:
    def __init__(self):
        self.half_width = 0x0010
        self.join_style = 0
        self.cap_style = 0
        self.miter_limit = 0x0400
        self.dash_count = 0
        self.dash_offset = 0
        self.dash_entry = [0] * 8

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.dash_entry = list(self.dash_entry)
        return other

    def write(self, address, value):
        value = limit_register(address, value)
        if value is None:
            return
        if address == 0:
            self.half_width = value
        elif address == 1:
            self.join_style = value
        elif address == 2:
            self.cap_style = value
        elif address == 3:
            self.miter_limit = value
        elif address == 4:
            self.dash_count = value
        elif address == 5:
            self.dash_offset = value
        elif address >= 8:
            self.dash_entry[address - 8] = value

    @property
    def thr(self):
        return (1 << 32) // (self.miter_limit * self.miter_limit)

    @property
    def arc(self):
        for arc_class in range(ARC_CLASSES):
            if self.half_width <= 16 << arc_class:
                return arc_class
        return ARC_CLASSES - 1

    @property
    def dash_sum(self):
        return sum(self.dash_entry[:self.dash_count])

    @property
    def solid(self):
        return self.dash_count == 0 or self.dash_sum == 0

    @property
    def join_kind(self):
        return {0: JOIN_MITER, 1: JOIN_BEVEL, 2: JOIN_ROUND, 3: JOIN_BEVEL}[self.join_style]

    @property
    def cap_kind(self):
        return {0: CAP_BUTT, 1: CAP_SQUARE, 2: CAP_ROUND, 3: CAP_BUTT}[self.cap_style]


# ----------------------------------------------------------------------------
# Direction unit
# ----------------------------------------------------------------------------

Direction = namedtuple(
    "Direction",
    "nx ny length k y1 y0 c idx s lz m mt dxs dys p")


def direction(dx, dy):
    s = dx * dx + dy * dy
    if s == 0 or s >= 1 << 34:
        raise ValueError("segment out of range")
    lz = leading_zeros(s, 34)
    k = lz >> 1
    m = s << (2 * k)
    mt = m >> 18
    dxs = signed((dx << k) >> 2, 16)
    dys = signed((dy << k) >> 2, 16)

    idx = m >> 26
    y0 = RSQRT_SEED[idx]
    c = RSQRT_CUBE[idx]
    p = mt * c
    y1 = ((3 * y0) >> 1) - (p >> 15)

    nx = -((dys * y1) >> 15)
    ny = (dxs * y1) >> 15
    length = (mt * y1) >> (13 + k)
    return Direction(nx, ny, length, k, y1, y0, c, idx, s, lz, m, mt, dxs, dys, p)


# ----------------------------------------------------------------------------
# Offsets, turns and joins
# ----------------------------------------------------------------------------

def offset(half_width, normal):
    return ((half_width * normal[0] + 8192) >> 14, (half_width * normal[1] + 8192) >> 14)


def add(point, *vectors):
    x, y = point
    for vx, vy in vectors:
        x += vx
        y += vy
    return (sat16(x), sat16(y))


def scale(sign, vector):
    return (sign * vector[0], sign * vector[1])


Turn = namedtuple("Turn", "kind side turn dot cross dots")


def classify(normal, next_normal):
    nx, ny = normal
    mx, my = next_normal
    dot = nx * mx + ny * my
    cross = nx * my - ny * mx
    dots = dot >> 14
    if cross == 0 and dots > 0:
        return Turn("straight", 0, 0, dot, cross, dots)
    if cross > 0:
        return Turn("left", -1, 1, dot, cross, dots)
    return Turn("right", 1, -1, dot, cross, dots)


def is_miter(dots, thr):
    return 2 * (16384 + dots) >= thr


MiterTip = namedtuple("MiterTip", "x y edges c cz an ix r0 e g nt q0 q vx vy tx ty")


def normalized_vector(vector):
    """vector shifted left until its larger component has bit 15 as its top bit."""
    vx, vy = vector
    shift = 16 - (abs(vx) | abs(vy)).bit_length()
    return (vx << shift, vy << shift)


def miter_tip(point, normal, next_normal, half_width, side, dots, before, after):
    """Miter tip, before and after being the vectors of the two segments."""
    a = 16384 + dots
    edges = a < 16384
    c = cz = g = None

    if not edges:
        # along the bisector, dividing by a
        z = 0 if a >= 1 << 15 else 1
        an = a << z
        nt = 1 << (16 + z)
        vx = (half_width * (normal[0] + next_normal[0])) >> 13
        vy = (half_width * (normal[1] + next_normal[1])) >> 13
        ox, oy = 0, 0
    else:
        # where the outer edges meet, dividing by c
        vx, vy = normalized_vector(before)
        bx, by = normalized_vector(after)
        c = vx * by - vy * bx
        cz = 33 - abs(c).bit_length()
        an = (abs(c) << cz) >> 17
        gx = (half_width * (next_normal[0] - normal[0])) >> 10
        gy = (half_width * (next_normal[1] - normal[1])) >> 10
        g = gx * by - gy * bx
        nt = ((-g if c < 0 else g) << cz) >> 18
        if cz > 7 or not -(1 << 21) <= nt < 1 << 21:
            raise ValueError("miter edges outside their range")
        ox, oy = offset(half_width, normal)

    ix = (an >> 9) & 0x3F
    r0 = RECIP_SEED[ix]
    e = ((an * r0) >> 16) + 4
    q0 = (nt * r0) >> 14
    q = ((q0 << 16) - q0 * e) >> 17
    tx = (q * vx + (1 << 17)) >> 18
    ty = (q * vy + (1 << 17)) >> 18
    x = sat16(point[0] + side * (ox + tx))
    y = sat16(point[1] + side * (oy + ty))
    return MiterTip(x, y, edges, c, cz, an, ix, r0, e, g, nt, q0, q, vx, vy, tx, ty)


def join_arc_count(arc_class, dots):
    return sum(1 for k in range(1, ARC_STEPS + 1) if ARC_COS[arc_class][k] > dots)


def cap_arc_count(arc_class):
    return sum(1 for k in range(1, ARC_STEPS + 1) if ARC_COS[arc_class][k] > -16384)


def arc_points(centre, vector, turn, arc_class, count):
    cx, cy = centre
    vx, vy = vector
    points = []
    for k in range(1, count + 1):
        cos_k = ARC_COS[arc_class][k]
        sin_k = ARC_SIN[arc_class][k]
        x = sat16(cx + ((vx * cos_k - turn * vy * sin_k + 8192) >> 14))
        y = sat16(cy + ((turn * vx * sin_k + vy * cos_k + 8192) >> 14))
        points.append((x, y))
    return points


def fan(centre, points):
    vertices = []
    for point in points:
        vertices.append(centre)
        vertices.append(point)
    return vertices


def squared_length(start, end):
    return (end[0] - start[0]) ** 2 + (end[1] - start[1]) ** 2


def inner_reach(half_width, cross):
    return (half_width * abs(cross >> 14)) >> 14


def fan_join(point, normal, next_normal, half_width, side, tip):
    """Miter or bevel drawn around point, for a join beside a short sub-segment."""
    outer_end = add(point, scale(side, offset(half_width, normal)))
    outer_start = add(point, scale(side, offset(half_width, next_normal)))
    if side < 0:
        # R1 is the outer corner already, and Q before O0' makes the step to
        # the next body's L0' a triangle of zero area.
        middle = [point, tip, point] if tip is not None else [point]
        return middle + [outer_start]
    middle = [point, tip] if tip is not None else [point]
    return [outer_end] + middle + [outer_start]


def join_vertices(point, normal, next_normal, config, before=None, after=None, directions=None):
    """Join vertices at point, and the kind of join that was drawn.

    before and after are the squared lengths of the sub-segments that end and
    start at point. A length that is not given counts as long. directions
    holds the vectors of the two segments, which a miter needs.
    """
    w = config.half_width
    turn = classify(normal, next_normal)
    if turn.kind == "straight":
        return [], "straight", turn

    reach = inner_reach(w, turn.cross)
    short_before = before is not None and before < reach * reach
    short_after = after is not None and after < reach * reach

    style = config.join_kind
    if style == JOIN_MITER and is_miter(turn.dots, config.thr):
        tip = miter_tip(point, normal, next_normal, w, turn.side, turn.dots, *directions)
        if short_before or short_after:
            return fan_join(point, normal, next_normal, w, turn.side, (tip.x, tip.y)), "miter", turn
        return [(tip.x, tip.y)], "miter", turn
    if style != JOIN_ROUND:
        # A bevel's triangles lean on one sub-segment, set by the turn
        leaned_on_short = short_before if turn.side < 0 else short_after
        if leaned_on_short:
            return fan_join(point, normal, next_normal, w, turn.side, None), "bevel", turn
        return [], "bevel", turn

    o = offset(w, normal)
    o_next = offset(w, next_normal)
    outer_end = add(point, scale(turn.side, o))
    outer_start = add(point, scale(turn.side, o_next))
    count = join_arc_count(config.arc, turn.dots)
    points = arc_points(point, scale(turn.side, o), turn.turn, config.arc, count)
    vertices = [outer_end] + fan(point, points) + [point, outer_start]
    return vertices, "round", turn


# ----------------------------------------------------------------------------
# Caps
# ----------------------------------------------------------------------------

def end_cap_vertices(point, normal, config):
    o = offset(config.half_width, normal)
    ahead = (o[1], -o[0])
    if config.cap_kind == CAP_SQUARE:
        return [add(point, o, ahead), add(point, scale(-1, o), ahead)]
    if config.cap_kind == CAP_ROUND:
        count = cap_arc_count(config.arc)
        points = arc_points(point, o, -1, config.arc, count)
        return [add(point, o)] + fan(point, points) + [point, add(point, scale(-1, o))]
    return []


def start_cap_vertices(point, normal, config):
    o = offset(config.half_width, normal)
    behind = (-o[1], o[0])
    if config.cap_kind == CAP_SQUARE:
        return [add(point, o, behind), add(point, scale(-1, o), behind),
                add(point, o), add(point, scale(-1, o))]
    if config.cap_kind == CAP_ROUND:
        count = cap_arc_count(config.arc)
        points = arc_points(point, o, 1, config.arc, count)
        return [add(point, o)] + fan(point, points) + [point, add(point, scale(-1, o))]
    return []


def body_vertices(start, end, normal, half_width):
    o = offset(half_width, normal)
    minus = scale(-1, o)
    return [add(start, o), add(start, minus), add(end, o), add(end, minus)]


# ----------------------------------------------------------------------------
# Dash walker
# ----------------------------------------------------------------------------

class DashState:
    def __init__(self, config):
        self.count = config.dash_count
        self.entries = list(config.dash_entry)
        self.index = 0
        self.remaining = self.entries[0]
        self.on = True
        self.crossed = 0

    def advance(self):
        self.crossed += 1
        self.index = (self.index + 1) % self.count
        self.remaining = self.entries[self.index]
        self.on = not self.on


def walk_offset(state, distance):
    dash_walk(state, distance)


def dash_walk(state, length):
    """Walk one segment and return its drawn intervals (t0, t1, ends_at_boundary)."""
    intervals = []
    t = 0
    while True:
        if state.remaining > length - t:
            # A boundary exactly at the segment end leaves t == length, and the
            # empty interval that the step would emit is dropped.
            if state.on and (t < length or t == 0):
                intervals.append((t, length, False))
            state.remaining -= length - t
            return intervals
        if state.on and state.remaining > 0:
            intervals.append((t, t + state.remaining, True))
        t += state.remaining
        state.advance()


def dash_point(start, end, normal, length, t):
    if t == 0:
        return start
    if t == length:
        return end
    nx, ny = normal
    return (sat16(start[0] + ((t * ny + 8192) >> 14)),
            sat16(start[1] + ((t * -nx + 8192) >> 14)))


# ----------------------------------------------------------------------------
# Input beats
# ----------------------------------------------------------------------------

Beat = namedtuple("Beat", "config first last closed path_end x y address value")


def decode_beat(beat):
    if (beat >> 47) & 1:
        return Beat(True, False, False, False, False, 0, 0, (beat >> 40) & 0xF, beat & 0xFFFF)
    last = bool((beat >> 45) & 1)
    return Beat(False, bool((beat >> 46) & 1), last,
                last and bool((beat >> 44) & 1), last and bool((beat >> 43) & 1),
                signed(beat, 16), signed(beat >> 16, 16), 0, 0)


def vertex_beat(x, y, first=False, last=False, closed=False, path_end=False):
    return ((int(first) << 46) | (int(last) << 45) | (int(closed) << 44) |
            (int(path_end) << 43) | ((y & 0xFFFF) << 16) | (x & 0xFFFF))


def config_beat(address, value):
    return (1 << 47) | ((address & 0xF) << 40) | (value & 0xFFFF)


def pack_vertex(vertex):
    return ((vertex[1] & 0xFFFF) << 16) | (vertex[0] & 0xFFFF)


# ----------------------------------------------------------------------------
# Stroker
# ----------------------------------------------------------------------------

Segment = namedtuple("Segment", "start end normal length closing beat index")
JoinRecord = namedtuple("JoinRecord", "beat vertex kind closing solid style")
SegmentRecord = namedtuple("SegmentRecord", "beat closing boundaries")
ArcRecord = namedtuple("ArcRecord", "beat kind points")


class Subpath:
    def __init__(self, config):
        self.config = config
        self.first_point = None
        self.last_point = None
        self.segment_count = 0
        self.first_normal = None
        self.start_on = True
        self.dash = None
        self.piece_open = False
        self.piece_normal = None
        self.piece_end_point = None
        self.piece_squared_length = None
        self.piece_direction = None
        self.first_squared_length = None
        self.first_direction = None


class Stroker:
    def __init__(self):
        self.pending = Config()
        self.subpath = None
        self.vertices = []
        self.words = []
        self.word_vertices = []
        self.joins = []
        self.segments = []
        self.arcs = []
        self.paths = []
        self.path_start = 0
        self.beat_index = -1

    # Packer

    def emit(self, *vertices):
        for vertex in vertices:
            self.vertices.append(vertex)
            self.word_vertices.append(vertex)
            if len(self.word_vertices) == 4:
                self.write_word()

    def write_word(self):
        word = 0
        for j, vertex in enumerate(self.word_vertices):
            word |= pack_vertex(vertex) << (32 * j)
        self.words.append(word)
        self.word_vertices = []

    def end_path(self):
        if self.word_vertices:
            last = self.word_vertices[-1]
            while len(self.word_vertices) < 4:
                self.vertices.append(last)
                self.word_vertices.append(last)
            self.write_word()
        if len(self.vertices) > self.path_start:
            self.paths.append(self.vertices[self.path_start:])
        self.path_start = len(self.vertices)

    # Window writer

    def feed(self, beat):
        self.beat_index += 1
        fields = decode_beat(beat)
        if fields.config:
            self.pending.write(fields.address, fields.value)
            return

        if fields.first and self.subpath is not None:
            self.end_subpath(False, False)
        if self.subpath is None:
            self.subpath = Subpath(self.pending.copy())

        point = (fields.x, fields.y)
        subpath = self.subpath
        if subpath.first_point is None:
            subpath.first_point = point
        elif point != subpath.last_point:
            self.segment(subpath.last_point, point, False)
        subpath.last_point = point

        if fields.last:
            self.end_subpath(fields.closed, fields.path_end)

    def end_subpath(self, closed, path_end):
        subpath = self.subpath
        if closed and subpath.last_point != subpath.first_point:
            self.segment(subpath.last_point, subpath.first_point, True)
        self.generate_end(subpath, closed)
        self.subpath = None
        if path_end:
            self.end_path()

    # Direction unit and dash walker

    def segment(self, start, end, closing):
        subpath = self.subpath
        config = subpath.config
        result = direction(end[0] - start[0], end[1] - start[1])
        normal = (result.nx, result.ny)
        length = result.length

        if subpath.segment_count == 0:
            subpath.first_normal = normal
            if not config.solid:
                subpath.dash = DashState(config)
                walk_offset(subpath.dash, config.dash_offset)
                subpath.start_on = subpath.dash.on
        index = subpath.segment_count
        subpath.segment_count += 1

        if config.solid:
            intervals = [(0, length, False)]
            boundaries = 0
        else:
            intervals = dash_walk(subpath.dash, length)
            boundaries = subpath.dash.crossed
            subpath.dash.crossed = 0
        self.segments.append(SegmentRecord(self.beat_index, closing, boundaries))

        for t0, t1, boundary_end in intervals:
            piece_start = not subpath.piece_open

            # A zero-length segment has the one interval [0, 0], and it is drawn
            # from P to Q, so t1 = len is mapped to Q before t1 = 0 to P.
            p = dash_point(start, end, normal, length, t0)
            q = end if t1 == length else dash_point(start, end, normal, length, t1)
            if index == 0 and t0 == 0:
                subpath.first_squared_length = squared_length(p, q)
                subpath.first_direction = (end[0] - start[0], end[1] - start[1])
            self.generate_subsegment(subpath, p, q, normal, piece_start, boundary_end,
                                     Segment(start, end, normal, length, closing,
                                             self.beat_index, index))

    # Join and cap generator

    def generate_subsegment(self, subpath, p, q, normal, piece_start, piece_end, segment):
        config = subpath.config
        body = body_vertices(p, q, normal, config.half_width)
        span = squared_length(p, q)
        # A miter takes the direction of the whole segment, which a dash split
        # does not round
        direction = (segment.end[0] - segment.start[0], segment.end[1] - segment.start[1])

        if piece_start:
            self.emit(body[0])
        else:
            join, kind, turn = join_vertices(p, subpath.piece_normal, normal, config,
                                             subpath.piece_squared_length, span,
                                             (subpath.piece_direction, direction))
            first_vertex = len(self.vertices)
            self.emit(*join)
            if kind == "round":
                self.arcs.append(ArcRecord(segment.beat, "join",
                                           join_arc_count(config.arc, turn.dots)))
            else:
                self.joins.append(JoinRecord(segment.beat, first_vertex, kind, segment.closing,
                                             config.solid, config.join_kind))
        self.emit(*body)

        if piece_end:
            self.emit(body[3])
            subpath.piece_open = False
        else:
            subpath.piece_open = True
            subpath.piece_normal = normal
            subpath.piece_end_point = q
            subpath.piece_squared_length = span
            subpath.piece_direction = direction

    def generate_end(self, subpath, closed):
        config = subpath.config
        if subpath.segment_count == 0:
            return

        # The closing join is also drawn when the last vertex repeats the first
        # and no closing segment was formed, because the piece still ends at P0.
        if closed:
            if subpath.piece_open:
                if subpath.start_on:
                    join, kind, turn = join_vertices(subpath.first_point, subpath.piece_normal,
                                                     subpath.first_normal, config,
                                                     subpath.piece_squared_length,
                                                     subpath.first_squared_length,
                                                     (subpath.piece_direction,
                                                      subpath.first_direction))
                    if kind == "round":
                        self.arcs.append(ArcRecord(self.beat_index, "closing",
                                                   join_arc_count(config.arc, turn.dots)))
                    o = offset(config.half_width, subpath.first_normal)
                    self.emit(*join)
                    self.emit(add(subpath.first_point, o),
                              add(subpath.first_point, scale(-1, o)))
                self.emit(self.vertices[-1])
            return

        # A dash boundary exactly at the subpath end has already closed the
        # piece, so that piece gets no end cap.
        round_cap = config.cap_kind == CAP_ROUND
        if subpath.piece_open:
            if round_cap:
                self.arcs.append(ArcRecord(self.beat_index, "end cap", cap_arc_count(config.arc)))
            self.emit(*end_cap_vertices(subpath.piece_end_point, subpath.piece_normal, config))
            self.emit(self.vertices[-1])
        if config.cap_kind != CAP_BUTT and subpath.start_on:
            if round_cap:
                self.arcs.append(ArcRecord(self.beat_index, "start cap", cap_arc_count(config.arc)))
            cap = start_cap_vertices(subpath.first_point, subpath.first_normal, config)
            self.emit(cap[0], *cap)
            self.emit(cap[-1])


# ----------------------------------------------------------------------------
# Whole streams
# ----------------------------------------------------------------------------

Result = namedtuple("Result", "words vertices paths joins segments arcs")


def run(beats):
    stroker = Stroker()
    for beat in beats:
        stroker.feed(beat)
    return Result(stroker.words, stroker.vertices, stroker.paths, stroker.joins,
                  stroker.segments, stroker.arcs)


def latency_joins(result):
    """Joins that the join latency bound covers, as (beat index, vertex index,
    into a closing segment)."""
    written = 4 * len(result.words)
    entries = []
    for join in result.joins:
        if not join.solid or join.style == JOIN_ROUND:
            continue
        if join.vertex >= written:
            continue
        entries.append((join.beat, join.vertex, join.closing))
    return entries


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip()
            if text:
                beats.append(int(text, 16))
    return beats


def main(argv):
    if len(argv) != 2:
        print("usage: stk_model.py CASE.in", file=sys.stderr)
        return 2
    result = run(read_beats(argv[1]))
    for word in result.words:
        print("%032x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
