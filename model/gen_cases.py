#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   test vector generator for tests/cases
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stk_model as model

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

HALF_WIDTH = 0
JOIN_STYLE = 1
CAP_STYLE = 2
MITER_LIMIT = 3
DASH_COUNT = 4
DASH_OFFSET = 5
DASH_ENTRY = 8

# Beat marks for the throughput windows of the testbench
MARK_NONE = 0
MARK_STEADY = 1
MARK_ROUND = 2
MARK_DASH = 3
MARK_FILL = 4
MARK_BUTT = 5
MARK_BEHIND = 6


def raw(value):
    return int(round(value * 16))


# ----------------------------------------------------------------------------
# Beat stream builder
# ----------------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.beats = []
        self.marks = []
        self.strict_beats = []
        self.mark = MARK_NONE
        self.strict = False

    def add(self, beat):
        self.beats.append(beat)
        self.marks.append(self.mark)
        self.strict_beats.append(self.strict)

    def config(self, address, value):
        self.add(model.config_beat(address, value))

    def width(self, pixels):
        self.config(HALF_WIDTH, raw(pixels))

    def style(self, join=None, cap=None, limit=None):
        if join is not None:
            self.config(JOIN_STYLE, join)
        if cap is not None:
            self.config(CAP_STYLE, cap)
        if limit is not None:
            self.config(MITER_LIMIT, int(round(limit * 256)))

    def dashes(self, entries, offset=0.0):
        for j, length in enumerate(entries):
            self.config(DASH_ENTRY + j, raw(length))
        self.config(DASH_COUNT, len(entries))
        self.config(DASH_OFFSET, raw(offset))

    def solid(self):
        self.config(DASH_COUNT, 0)

    def vertex(self, x, y, **flags):
        self.add(model.vertex_beat(x, y, **flags))

    def subpath(self, points, closed=False, path_end=False, pixels=True, settings=()):
        """settings holds (index, address, value) beats sent just ahead of vertex index."""
        for j, (x, y) in enumerate(points):
            for index, address, value in settings:
                if index == j:
                    self.config(address, value)
            if pixels:
                x, y = raw(x), raw(y)
            last = j == len(points) - 1
            self.vertex(x, y, first=(j == 0), last=last,
                        closed=closed and last, path_end=path_end and last)

    def end_path(self):
        # Ends the path with a one-point subpath when the stream has no open path end.
        self.vertex(0, 0, first=True, last=True, path_end=True)


def polyline(origin, headings, lengths):
    x, y = origin
    points = [(x, y)]
    for heading, length in zip(headings, lengths):
        x += length * math.cos(math.radians(heading))
        y += length * math.sin(math.radians(heading))
        points.append((x, y))
    return points


def turns_to_points(origin, heading, turns, length):
    headings = [heading]
    for turn in turns:
        headings.append(headings[-1] + turn)
    return polyline(origin, headings, [length] * len(headings))


# A steady stretch repeats one period of subpaths, four times unless more
# are asked for. Each copy is moved by whole pixels, so every segment keeps
# its raw dx and dy. The middle half of the periods is measured, with a
# quarter (rounded down) on either side. Both ends of that window fall on
# the same phase, so the backlog in the pipeline is the same at each, and
# the periods on either side keep the pipeline filled and free of stalls.
# Settings change only between runs of subpaths, because configuration
# cycles would hide an excess.
STEADY_PERIODS = 4
STEADY_WIDTHS = [0.5, 1.5, 3.0, 6.0, 12.0, 24.0, 48.0]


def steady_stretch(stream, period, mark, subpath, periods=STEADY_PERIODS):
    count = periods * period
    lead = (periods // 4) * period
    for number in range(count):
        stream.mark = mark if lead <= number < count - lead else MARK_STEADY
        subpath(number % period, number // period, number == count - 1)
    stream.mark = MARK_NONE


def zigzag_points(origin, count, step, angle):
    """Raw points step apart whose heading alternates between angle and -angle."""
    x, y = origin
    points = [(x, y)]
    for number in range(count - 1):
        heading = math.radians(angle if number % 2 == 0 else -angle)
        x += int(round(step * math.cos(heading)))
        y += int(round(step * math.sin(heading)))
        points.append((x, y))
    return points


def alternating_points(origin, count, step, headings):
    """Raw points step apart whose heading in degrees takes each of headings in turn."""
    x, y = origin
    points = [(x, y)]
    for number in range(count - 1):
        heading = math.radians(headings[number % len(headings)])
        x += int(round(step * math.cos(heading)))
        y += int(round(step * math.sin(heading)))
        points.append((x, y))
    return points


def winding_points(origin, count, step, turn):
    """Raw points step apart turning by turn degrees at every vertex."""
    x, y = origin
    points = [(x, y)]
    for number in range(count - 1):
        heading = math.radians(turn * number)
        x += int(round(step * math.cos(heading)))
        y += int(round(step * math.sin(heading)))
        points.append((x, y))
    return points


# Subpaths of the windows behind other work. Twelve vertices hide the
# read-back of each start.
BEHIND_VERTICES = 12

# Longer subpaths behind other work, raw units
ROW_VERTICES = 30
ROW_X = -25000


def row_subpath(stream, y, count, step, angle, last):
    """Open zigzag subpath at height y whose first step points angle degrees below the x axis."""
    points = zigzag_points((ROW_X, y), count, step, -angle)
    stream.subpath(points, path_end=last, pixels=False)


def placed(points, origin):
    moved = [(raw(x) + 16 * origin[0], raw(y) + 16 * origin[1]) for x, y in points]
    for x, y in moved:
        if not (-32768 <= x < 32768 and -32768 <= y < 32768):
            raise ValueError("point (%d, %d) outside the coordinate range" % (x, y))
    return moved


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    stream = Stream()
    stream.style(cap=0)
    stream.solid()
    widths = [0.5, 1.0, 1.5, 2.0, 3.0, 4.5, 6.0, 8.0]
    for number in range(30):
        stream.width(rng.choice(widths))
        stream.style(join=rng.choice([0, 0, 1]), limit=rng.choice([1.5, 2.0, 4.0, 10.0]))

        count = rng.randint(40, 80)
        x = rng.uniform(-1200, 1200)
        y = rng.uniform(-1200, 1200)
        heading = rng.uniform(0, 360)
        points = [(x, y)]
        while len(points) < count:
            pick = rng.random()
            if pick < 0.7:
                turn = rng.uniform(-45, 45)
            elif pick < 0.9:
                turn = rng.choice([-1, 1]) * rng.uniform(45, 120)
            else:
                turn = rng.choice([-1, 1]) * rng.uniform(120, 175)
            heading += turn
            length = rng.uniform(4, 24)
            nx = x + length * math.cos(math.radians(heading))
            ny = y + length * math.sin(math.radians(heading))
            if abs(nx) > 1900 or abs(ny) > 1900:
                heading += 180
                continue
            if (raw(nx), raw(ny)) == (raw(x), raw(y)):
                continue
            x, y = nx, ny
            points.append((x, y))
        closed = number % 4 == 3
        stream.subpath(points, closed=closed, path_end=(number % 5 == 4))
    return stream


FAN_VERTICES = 500


def case_joins():
    stream = Stream()
    stream.style(cap=0, limit=4.0)
    stream.solid()
    turn_sets = [
        [30, -30, 90, -90, 150, -150],
        [5, -5, 1, -1, 0, 0],
        [170, -170, 179, -179],
        [60, 60, 60, 60, 60],
        [-120, -120],
    ]
    origin_y = -600
    for join in (0, 1, 2, 3):
        for width in (0.5, 2.0, 7.5, 20.0):
            stream.width(width)
            stream.style(join=join)
            for number, turns in enumerate(turn_sets):
                length = max(4 * width, 6)
                points = turns_to_points((-900 + 350 * number, origin_y), 10, turns, length)
                stream.subpath(points, closed=(number == 3), path_end=False)
            origin_y += 80 if width < 10 else 160

            # reversal and straight continuation along the axes
            x0 = 900
            stream.subpath([(x0, origin_y), (x0 + 20, origin_y), (x0, origin_y),
                            (x0 - 20, origin_y), (x0 - 40, origin_y)])
            stream.subpath([(x0, origin_y + 30), (x0, origin_y + 60), (x0, origin_y + 90),
                            (x0, origin_y + 60)], path_end=True)

            # closed triangles, counter-clockwise then clockwise
            size = max(10, 6 * width)
            stream.subpath([(0, origin_y), (size, origin_y), (size, origin_y + size)],
                           closed=True)
            stream.subpath([(-200, origin_y), (-200 + size, origin_y),
                            (-200 + size, origin_y - size)], closed=True, path_end=True)

    stream.width(4.0)
    for limit in (1.0, 1.5, 2.0, 16.0, 20.0):
        stream.style(join=0, limit=limit)
        points = turns_to_points((0, 1500), 0, [30, -60, 90, -120, 150, -170], 40)
        stream.subpath(points, path_end=True)

    # miter tips near the limit, raw units
    miters = [
        (0x0010, 0x0400, [(-4000, -3000), (-7251, 5392), (-8501, -3521)]),
        (0x03E8, 0x1000, [(-4000, -3000), (4968, -2241), (-4023, -1837)]),
        (0x0010, 0x1000, [(-4000, -3000), (4977, -2359), (-4010, -1870)]),
    ]
    stream.style(join=0, cap=0)
    for width, limit, points in miters:
        stream.config(HALF_WIDTH, width)
        stream.config(MITER_LIMIT, limit)
        stream.subpath(points, path_end=True, pixels=False)

    # round joins with a dot product within 16 of an arc table cosine, raw units
    stream.style(join=2, cap=0)
    stream.config(HALF_WIDTH, 0x0140)
    for number, (dx, dy) in enumerate([(601, 221), (406, 495), (99, 632), (-503, 396),
                                       (-610, 195), (-634, 88)]):
        x = -28000 + 9000 * number
        stream.subpath([(x, 20000), (x + 640, 20000), (x + 640 + dx, 20000 + dy)],
                       path_end=True, pixels=False)

    # steady round joins and caps at seven widths, every third subpath closed
    turns = [40, -75, 120, -160, 90, -30, 150, -110]
    stream.style(join=2, cap=2)

    def subpath(phase, copy, last):
        width = STEADY_WIDTHS[phase // 2]
        if phase % 2 == 0:
            stream.width(width)
        shift = phase % len(turns)
        points = turns_to_points((0, 0), 15 * phase, (turns[shift:] + turns[:shift])[:5],
                                 3 * width + 8)
        origin = (-1100 + 700 * (phase % 3), -1100 + 60 * (phase // 3) + 500 * copy)
        stream.subpath(placed(points, origin), closed=(phase % 3 == 2), path_end=last,
                       pixels=False)

    steady_stretch(stream, 14, MARK_ROUND, subpath)

    # Round-joined and bevelled subpaths in turn, each with its join_style
    # beat just ahead of its first vertex, raw units
    stream.config(HALF_WIDTH, 1000)
    stream.style(join=2, cap=0)

    def rounded(phase, copy, last):
        stream.config(JOIN_STYLE, 2 if phase == 0 else 1)
        points = winding_points((-20000 + 12000 * phase, -20000 + 9000 * copy), BEHIND_VERTICES, 1500, 40)
        stream.subpath(points, path_end=last, pixels=False)

    steady_stretch(stream, 2, MARK_BEHIND, rounded)

    # Round-joined and bevelled subpaths in turn, 30 vertices turning by 40
    # degrees left and right
    def zigzag_rounded(phase, copy, last):
        stream.config(JOIN_STYLE, 2 if phase == 0 else 1)
        row_subpath(stream, -24000 + 1500 * (2 * copy + phase), ROW_VERTICES, 1500, 20, last)

    steady_stretch(stream, 2, MARK_BEHIND, zigzag_rounded)

    # Closed subpaths whose closing join is a miter fan beside the short
    # closing segment, each behind the fan of the one before
    stream.config(HALF_WIDTH, 1800)
    stream.style(join=0, cap=0)
    stream.config(MITER_LIMIT, 0x1000)

    def fanned(phase, copy, last):
        points = zigzag_points((-25000, -22000 + 2600 * copy), BEHIND_VERTICES, 1000, -10)
        points[-1] = (points[0][0] + 700, points[0][1] + 300)
        stream.subpath(points, closed=True, path_end=last, pixels=False)

    steady_stretch(stream, 1, MARK_BEHIND, fanned)

    # Joins into a closing segment behind closed subpaths that end their
    # paths or not, among them closing fans beside a short first segment.
    # The last vertex of Q completes the closing segment, whose join must
    # reach the banks within the bound like any other. Raw units.
    shapes = {
        "S": [(0, 0), (60, 0), (3000, 0), (3000, -3000), (0, -3000)],
        "F": [(0, 0), (60, 0), (3000, 0), (3000, -3000)],
        "L": [(0, 0), (3000, 0), (3000, -3000), (0, -3000), (0, -60)],
        "T": [(0, 0), (3000, 0), (3000, -3000)],
    }
    closer = [(15138, -9513), (17416, -11451)]
    stream.config(HALF_WIDTH, 0x038C)
    stream.style(join=1, cap=0)
    stream.config(MITER_LIMIT, 0x0400)
    stream.mark = MARK_STEADY
    for ahead, ends in (("S", True), ("SSS", True), ("F", True), ("LTS", True), ("STLF", True),
                        ("SFS", False), ("FFF", False)):
        for number, name in enumerate(ahead):
            points = [(x + 4000 * number - 12000, y + 2000) for x, y in shapes[name]]
            stream.subpath(points, closed=True, path_end=ends, pixels=False)
        stream.subpath(closer, closed=True, path_end=True, pixels=False)
    stream.mark = MARK_NONE

    # Strict miter joins right behind round joins of the widest stroke,
    # between level segments and vertical steps of 2 raw units. Such a step
    # is steep by the least margin that the arc bound's octant compare can
    # see, and each of its joins turns by 90 degrees. Raw units.
    stream.config(HALF_WIDTH, 0x0FFF)
    stream.style(join=2, cap=0)
    points = [(-24000, 12000)]
    for number in range(8):
        x, y = points[-1]
        points.append((x + 3000, y))
        points.append((x + 3000, y + 2))
    stream.subpath(points, path_end=True, pixels=False)
    stream.strict = True
    stream.config(HALF_WIDTH, 1000)
    stream.style(join=0)
    stream.subpath(zigzag_points((-24000, 16000), BEHIND_VERTICES, 3000, 20), path_end=True,
                   pixels=False)
    stream.strict = False

    # Closed subpaths of two vertices right behind one round join of the
    # widest stroke, turning by less than 57 degrees. The only segment's
    # beat also completes the closing segment, so its join has no cycle to
    # spare behind the arc. Raw units.
    for number, turn in enumerate((30, 45, 55)):
        x = -24000 + 12000 * number
        stream.config(HALF_WIDTH, 0x0FFF)
        stream.style(join=2)
        heading = math.radians(turn)
        stream.subpath([(x, 22000), (x + 3000, 22000),
                        (x + 3000 + int(round(3000 * math.cos(heading))),
                         22000 + int(round(3000 * math.sin(heading))))],
                       path_end=True, pixels=False)
        stream.config(HALF_WIDTH, 1000)
        stream.style(join=1)
        stream.subpath([(x, 26000), (x + 3000, 26000)], closed=True, path_end=True, pixels=False)

    # Round-joined and bevelled subpaths in turn at half_width 4095. The
    # round joins alternate between two segment vectors whose 5-point arcs
    # the arc bound counts exactly, with no spare point, so a count one
    # point high shows at every join. Raw units.
    stream.config(HALF_WIDTH, 0x0FFF)
    stream.style(cap=0)
    steps = [(-2600, -2580), (-1158, -2600)]

    def stepped(phase, copy, last):
        stream.config(JOIN_STYLE, 2 if phase == 0 else 1)
        if phase == 0:
            points = [(-8000 + 4000 * copy, 28000)]
            for number in range(BEHIND_VERTICES - 1):
                dx, dy = steps[number % 2]
                points.append((points[-1][0] + dx, points[-1][1] + dy))
        else:
            points = zigzag_points((-25000, -26000 + 3000 * copy), BEHIND_VERTICES, 3000, 10)
        stream.subpath(points, path_end=last, pixels=False)

    steady_stretch(stream, 2, MARK_BEHIND, stepped)

    # Fan joins write two words a segment, more than the port takes, so the
    # ring stays full once out_ready has been held low. Turning by 150
    # degrees at every vertex keeps the subpath on a 12-point star.
    stream.config(HALF_WIDTH, 0x0640)
    stream.style(join=0, cap=0)
    stream.config(MITER_LIMIT, 0x1000)
    stream.mark = MARK_FILL
    stream.strict = True
    points = turns_to_points((0, 0), 0, [150] * (FAN_VERTICES - 2), 31.25)
    stream.subpath(points, path_end=True)
    stream.mark = MARK_NONE
    stream.strict = False
    return stream


def case_caps():
    stream = Stream()

    # a join right behind two round caps of 35 points, its beats sent at
    # full rate
    stream.config(HALF_WIDTH, 2000)
    stream.style(join=0, cap=2)
    stream.config(MITER_LIMIT, 0x1000)
    stream.subpath(turns_to_points((-1500, -1200), 0, [40, -40] * 3, 187.5))
    stream.strict = True
    stream.style(cap=0)
    stream.subpath(turns_to_points((-1500, 600), 0, [40, -40, 40, -40], 187.5), path_end=True)
    stream.strict = False

    # a closed miter triangle behind eight wide round joins
    stream.style(join=2, cap=2)
    stream.subpath(turns_to_points((-1500, -1200), 0, [120, -120] * 4, 187.5))
    stream.style(join=0, cap=0)
    stream.subpath([(-1500, 1200), (-1125, 1200), (-1125, 1575)], closed=True, path_end=True)

    stream.style(join=0, limit=4.0)
    stream.solid()
    widths = [0.5, 1.0, 1.5, 2.0, 3.0, 4.0, 6.0, 8.0, 12.0, 16.0, 24.0, 32.0, 48.0,
              64.0, 100.0, 128.0, 200.0, 255.9375]
    for cap in (0, 1, 2, 3):
        stream.style(cap=cap)
        for number, width in enumerate(widths):
            stream.width(width)
            angle = 17 * number + 40 * cap
            length = 3 * width + 5
            start = (-length / 2 * math.cos(math.radians(angle)),
                     -length / 2 * math.sin(math.radians(angle)))
            points = polyline(start, [angle, angle + 40], [length, length / 2])
            stream.subpath(points, path_end=(number % 3 == 2))
            stream.subpath(polyline((300, 300), [angle + 180], [length]), path_end=True)

    # steady round caps at seven widths on one- and two-segment subpaths
    stream.style(join=2, cap=2)

    def subpath(phase, copy, last):
        width = STEADY_WIDTHS[phase // 2]
        if phase % 2 == 0:
            stream.width(width)
        angle = 23 * phase
        length = 3 * width + 8
        headings = [angle, angle + 50] if phase % 2 else [angle]
        points = polyline((0, 0), headings, [length, length])
        origin = (-900 + 600 * (phase % 4), -900 + 100 * (phase // 4) + 450 * copy)
        stream.subpath(placed(points, origin), path_end=last, pixels=False)

    steady_stretch(stream, 14, MARK_ROUND, subpath)

    # Steady miter joins behind butt caps, with no settings inside the
    # stretch. Six segments a subpath hide the read-back of each start, so
    # the window must keep to its allowance.
    stream.style(join=0, cap=0, limit=4.0)
    stream.width(3.0)
    turns = [35, -50, 70, -20, 55, -65]

    def plain(phase, copy, last):
        shift = phase % len(turns)
        points = turns_to_points((0, 0), 40 * phase, (turns[shift:] + turns[:shift])[:5], 24)
        origin = (-1500 + 400 * phase, 1200 + 150 * copy)
        stream.subpath(placed(points, origin), path_end=last, pixels=False)

    steady_stretch(stream, 6, MARK_BUTT, plain)

    # Solid subpaths behind the square or round caps of the subpath before,
    # taken at the rate of the throughput table, round caps of 50 and of 12
    # points, raw units
    def capped(phase, copy, last):
        points = zigzag_points((-25000, -20000 + 3000 * copy), BEHIND_VERTICES, 1000, 10)
        stream.subpath(points, path_end=last, pixels=False)

    stream.config(HALF_WIDTH, 500)
    stream.style(join=1, cap=1)
    steady_stretch(stream, 1, MARK_BEHIND, capped)
    for width in (0x0FFF, 0x0100):
        stream.config(HALF_WIDTH, width)
        stream.style(join=0, cap=2)
        steady_stretch(stream, 1, MARK_BEHIND, capped)

    # Solid subpaths behind the square caps of a wide stroke
    stream.config(HALF_WIDTH, 1736)
    stream.style(join=1, cap=1, limit=4.0)

    def squared(phase, copy, last):
        row_subpath(stream, -20000 + 3000 * (3 * copy + phase), ROW_VERTICES, 1000, 10, last)

    steady_stretch(stream, 3, MARK_BEHIND, squared)
    return stream


def case_dashes():
    stream = Stream()
    stream.style(join=0, cap=0, limit=4.0)
    stream.width(2.0)
    zigzag = turns_to_points((-1000, -1000), 0, [90, -90, 90, -90, 135, 135], 37.3)
    patterns = [
        ([10], 0),
        ([10, 5], 0),
        ([8, 3, 2], 1.5),
        ([12, 4, 0, 4], 0),
        ([6, 0, 6, 2, 1], 3.25),
        ([5, 5, 5, 5, 5, 5], 17),
        ([3, 2, 0, 0, 7, 1, 4], 2),
        ([9, 3, 1, 3, 2, 2, 5, 1], 40.0625),
        ([0, 0, 0], 0),
        ([0, 7], 0),
        ([7, 0], 5),
        ([37.3], 0),
        ([37.3, 37.3], 0),
        ([18.65, 18.65], 0),
    ]
    for number, (entries, offset) in enumerate(patterns):
        stream.dashes(entries, offset)
        stream.style(join=number % 3, cap=(number // 3) % 3)
        shifted = [(x + 60 * number, y) for x, y in zigzag]
        stream.subpath(shifted, path_end=False)
        ring = turns_to_points((60 * number - 1000, 0), 0, [72, 72, 72, 72], 30)[:-1]
        stream.subpath(ring, closed=True, path_end=True)

    # counts beyond the written entries and the dash_count limit
    stream.dashes([4, 2, 6, 2, 3, 3, 1, 1])
    stream.config(DASH_COUNT, 9)
    stream.subpath([(0, 500), (100, 500), (100, 600)], path_end=True)
    stream.config(DASH_COUNT, 5)
    stream.subpath([(0, 700), (100, 700), (100, 800)], closed=True, path_end=True)
    stream.solid()
    stream.subpath([(0, 900), (100, 900)], path_end=True)

    # Closed triangles behind open subpaths of round joins, with 24 amounts of
    # arc work ahead. A dash longer than the triangle leaves its segments
    # whole, and a dashed subpath is not held back behind the arcs, so its
    # first segment is often taken in the cycle it reaches the generator. The
    # closing miter still needs that segment's direction.
    stream.dashes([800, 8])
    for number in range(24):
        stream.style(join=2)
        stream.width([6.0, 12.0, 24.0, 48.0][number // 6])
        points = turns_to_points((-1500 + 120 * number, -1500), 15 * number, [120, -120] * 4, 60)
        stream.subpath(points[:4 + number % 6])
        stream.style(join=0)
        stream.width(2.0)
        points = turns_to_points((-1500 + 120 * number, -1000), 17 * number + 5, [120, 120], 30)
        stream.subpath(points[:3], closed=True, path_end=(number % 3 == 2))

    # steady dashes across vertices, miter and bevel joins, every fourth
    # subpath closed
    patterns = [([6, 4], 0), ([3, 2, 1, 2], 1), ([8, 2, 2, 2], 5), ([5, 5], 2.5)]
    zigzag = turns_to_points((0, 0), 0, [60, -60, 60, -60, 60], 45)

    def subpath(phase, copy, last):
        if phase % 4 == 0:
            entries, offset = patterns[phase // 4]
            stream.dashes(entries, offset)
            stream.style(join=(phase // 4) % 2)
        origin = (-1800 + 250 * (phase % 8), 900 + 80 * (phase // 8) + 200 * copy)
        stream.subpath(placed(zigzag, origin), closed=(phase % 4 == 3), path_end=last,
                       pixels=False)

    steady_stretch(stream, 16, MARK_DASH, subpath)

    # Dashed and solid subpaths in turn, each with its dash_count beat just
    # ahead of its first vertex, raw units
    stream.config(HALF_WIDTH, 40)
    stream.style(join=1, cap=0)
    stream.dashes([187.5, 93.75])

    def alternate(phase, copy, last):
        stream.config(DASH_COUNT, 2 if phase == 0 else 0)
        points = zigzag_points((-25000, -20000 + 3000 * (2 * copy + phase)), BEHIND_VERTICES, 1000, 10)
        stream.subpath(points, path_end=last, pixels=False)

    steady_stretch(stream, 2, MARK_BEHIND, alternate)

    # Dashed and solid subpaths in turn, each carrying the dash_count beat of
    # the next one between its own vertices. The pending count then differs
    # from the subpath's own for the rest of its segments, raw units.
    def carried(phase, copy, last):
        points = zigzag_points((-25000, 2000 + 3000 * (2 * copy + phase)), BEHIND_VERTICES, 1000, 10)
        stream.subpath(points, path_end=last, pixels=False,
                       settings=[(4, DASH_COUNT, 0 if phase == 0 else 2)])

    stream.config(DASH_COUNT, 2)
    steady_stretch(stream, 2, MARK_BEHIND, carried)

    # Dashed and solid subpaths in turn, segments shorter than either entry,
    # two boundaries a dashed subpath
    stream.config(DASH_ENTRY, 14942)
    stream.config(DASH_ENTRY + 1, 8323)
    stream.config(DASH_OFFSET, 2368)

    def shorter(phase, copy, last):
        stream.config(DASH_COUNT, 2 if phase == 0 else 0)
        row_subpath(stream, -24000 + 1500 * (2 * copy + phase), ROW_VERTICES, 1000, 10, last)

    steady_stretch(stream, 2, MARK_BEHIND, shorter)

    # Dashed subpaths of 13 segments ten times longer than either entry,
    # 135 boundaries each, and solid subpaths in turn
    stream.config(DASH_ENTRY, 300)
    stream.config(DASH_ENTRY + 1, 275)
    stream.config(DASH_OFFSET, 0)

    def longer(phase, copy, last):
        stream.config(DASH_COUNT, 2 if phase == 0 else 0)
        y = -24000 + 1500 * (2 * copy + phase)
        if phase == 0:
            row_subpath(stream, y, 14, 3000, 10, last)
        else:
            row_subpath(stream, y, ROW_VERTICES, 1000, 10, last)

    steady_stretch(stream, 2, MARK_BEHIND, longer)
    return stream


def case_config():
    stream = Stream()

    # values that take effect at the next subpath
    stream.subpath([(0, 0), (40, 0), (40, 40)], path_end=True)
    stream.width(6.0)
    stream.style(join=2, cap=2)
    stream.subpath([(100, 0), (140, 0), (140, 40)], path_end=True)

    # beats inside a subpath are held until it ends
    stream.vertex(raw(200), raw(0), first=True)
    stream.vertex(raw(240), raw(0))
    stream.width(1.0)
    stream.style(join=1, cap=1)
    stream.dashes([5, 3], 1)
    stream.vertex(raw(240), raw(40))
    stream.vertex(raw(200), raw(80), last=True, path_end=True)
    stream.subpath([(300, 0), (340, 0), (340, 40)], path_end=True)
    stream.solid()

    # limited values
    limited = [
        (HALF_WIDTH, 0x0000), (HALF_WIDTH, 0x1000), (HALF_WIDTH, 0xFFFF), (HALF_WIDTH, 0x0FFF),
        (HALF_WIDTH, 0x8001),
        (MITER_LIMIT, 0x0000), (MITER_LIMIT, 0x00FF), (MITER_LIMIT, 0x1001), (MITER_LIMIT, 0xFFFF),
        (JOIN_STYLE, 0xFFFE), (CAP_STYLE, 0x0007), (JOIN_STYLE, 0x0003), (CAP_STYLE, 0x0003),
        (DASH_COUNT, 0x0009), (DASH_COUNT, 0x000F), (DASH_COUNT, 0x0013), (DASH_COUNT, 0x0018),
    ]
    for number, (address, value) in enumerate(limited):
        if address != HALF_WIDTH:
            stream.width(3.0)
        if address == DASH_COUNT:
            stream.dashes([4, 2, 1, 2, 6, 1, 3, 2])
            stream.config(DASH_COUNT, value)
        else:
            stream.solid()
            stream.config(address, value)
        x = -1800 + 200 * (number % 18)
        points = [(x, -500), (x + 60, -500), (x + 20, -420), (x + 70, -300)]
        stream.subpath(points, path_end=True)
        stream.style(join=0, cap=0, limit=4.0)

    # reserved registers and repeated writes
    stream.width(2.0)
    stream.config(6, 0x1234)
    stream.config(7, 0xFFFF)
    stream.width(5.0)
    stream.width(2.5)
    stream.subpath([(0, 500), (50, 500), (50, 550)], closed=True, path_end=True)

    # every register changed at one subpath start
    stream.width(4.0)
    stream.style(join=2, cap=1, limit=2.5)
    stream.dashes([9, 4, 2, 4, 1, 1, 3, 7], 6)
    stream.subpath([(0, 800), (90, 800), (90, 880), (0, 900)], path_end=True)
    return stream


def case_short():
    stream = Stream()
    stream.width(2.0)
    stream.style(join=0, cap=1, limit=4.0)
    rng = random.Random(2002)

    # back-to-back one- and two-segment subpaths
    for number in range(24):
        x = -1500 + 60 * number
        y = -1500
        if number % 2:
            points = [(x, y), (x + 20, y + 7)]
        else:
            points = [(x, y), (x + 20, y + 7), (x + 5, y + 25)]
        stream.subpath(points, closed=(number % 4 >= 2), path_end=(number % 6 == 5))
    stream.end_path()

    # one-point subpaths
    stream.subpath([(10, 10)])
    stream.subpath([(20, 10)], closed=True)
    stream.subpath([(30, 10)], path_end=True)
    stream.subpath([(40, 10), (70, 10)])
    stream.subpath([(50, 10)], closed=True, path_end=True)

    # repeated points
    for cap in (0, 1, 2):
        stream.style(cap=cap)
        stream.subpath([(0, 100), (30, 100), (30, 100)], path_end=True)
        stream.subpath([(0, 150), (0, 150), (30, 160), (30, 160), (30, 160), (60, 150)],
                       path_end=True)
        stream.subpath([(0, 200), (0, 200), (0, 200)], path_end=True)
        stream.subpath([(0, 250), (0, 250)], closed=True, path_end=True)
        stream.subpath([(0, 300), (30, 300), (30, 330), (0, 300)], closed=True, path_end=True)
        stream.subpath([(0, 350), (30, 350), (0, 350)], closed=True, path_end=True)
    stream.style(cap=1)

    # first flag inside an open subpath
    stream.vertex(raw(0), raw(400), first=True)
    stream.vertex(raw(30), raw(400))
    stream.vertex(raw(30), raw(430), first=True)
    stream.vertex(raw(60), raw(430))
    stream.vertex(raw(60), raw(460), last=True, path_end=True)

    # First flag on a repeat of the open subpath's last point, with the next
    # vertex offered at once. The repeat forms no segment, but it starts a
    # new subpath, so in_ready must still fall after it.
    stream.vertex(raw(100), raw(400), first=True)
    stream.vertex(raw(130), raw(400))
    stream.vertex(raw(130), raw(400), first=True)
    stream.vertex(raw(160), raw(430))
    stream.vertex(raw(160), raw(460), last=True, path_end=True)

    # vertex without first flag outside a subpath
    stream.vertex(raw(0), raw(500))
    stream.vertex(raw(30), raw(500))
    stream.vertex(raw(30), raw(530), last=True, closed=True, path_end=True)
    stream.vertex(raw(100), raw(500), last=True, path_end=True)
    stream.vertex(raw(100), raw(550))
    stream.vertex(raw(120), raw(550), last=True, path_end=True)

    # flags without a last vertex
    stream.vertex(raw(0), raw(600), first=True, closed=True, path_end=True)
    stream.vertex(raw(30), raw(600), closed=True, path_end=True)
    stream.vertex(raw(30), raw(630), last=True, path_end=True)

    # very short segments
    stream.subpath([(0, 700), (0.0625, 700), (0.0625, 700.0625), (0, 700.125)], path_end=True)
    stream.subpath([(0, 720), (0.0625, 720)], closed=True, path_end=True)

    # random short subpaths
    for number in range(40):
        x = rng.uniform(-1500, 1500)
        y = rng.uniform(800, 1500)
        count = rng.randint(1, 3)
        points = [(x, y)]
        for _ in range(count - 1):
            points.append((points[-1][0] + rng.uniform(-30, 30), points[-1][1] + rng.uniform(-30, 30)))
        stream.style(join=rng.randint(0, 3), cap=rng.randint(0, 3))
        stream.subpath(points, closed=rng.random() < 0.3, path_end=rng.random() < 0.3)
    stream.end_path()
    return stream


def case_range():
    stream = Stream()
    low = -32768
    high = 32767
    corners = [(low, low), (high, low), (high, high), (low, high)]
    for width, join, cap in ((255.9375, 0, 1), (100.0, 2, 2), (16.0, 1, 0), (255.9375, 2, 1)):
        stream.width(width)
        stream.style(join=join, cap=cap, limit=16.0)
        stream.subpath(corners, closed=True, path_end=True, pixels=False)
        stream.subpath([(low, low), (high, high)], path_end=True, pixels=False)
        stream.subpath([(high, low), (low, high), (low, low + 16)], path_end=True, pixels=False)
        stream.subpath([(low, 0), (high, 0)], path_end=True, pixels=False)
        stream.subpath([(0, high), (0, low), (32, high)], path_end=True, pixels=False)
        stream.subpath([(high - 64, high - 16), (high, high), (high - 16, high - 64)],
                       path_end=True, pixels=False)
        stream.subpath([(low + 40, low + 10), (low, low), (low + 10, low + 40)],
                       path_end=True, pixels=False)
    stream.dashes([200, 100], 30)
    stream.style(join=0, cap=2)
    stream.subpath(corners, path_end=True, pixels=False)
    stream.subpath(corners, closed=True, path_end=True, pixels=False)
    return stream


def subpath_vertices(width, limit, join, cap, points, closed):
    trial = Stream()
    trial.width(width)
    trial.style(join=join, cap=cap, limit=limit)
    trial.subpath(points, closed=closed)
    return len(model.run(trial.beats).vertices)


def case_pathend():
    rng = random.Random(3003)
    stream = Stream()
    width = 1.5
    limit = 4.0
    stream.width(width)
    stream.style(join=0, cap=0, limit=limit)

    # Each draw is stroked on its own, because a subpath's vertex count does not
    # depend on the paths before it. The draw limit turns a target that no draw
    # can meet into an error and not into a hang.
    for target in (1, 2, 3, 4, 1, 2, 3, 4):
        for _ in range(1000):
            join = rng.randint(0, 2)
            cap = rng.randint(0, 2)
            count = rng.randint(2, 5)
            x = rng.uniform(-500, 500)
            y = rng.uniform(-500, 500)
            points = [(x, y)]
            for _ in range(count - 1):
                points.append((points[-1][0] + rng.uniform(-40, 40),
                               points[-1][1] + rng.uniform(-40, 40)))
            closed = rng.random() < 0.3
            added = subpath_vertices(width, limit, join, cap, points, closed)
            if added > 0 and (added - 1) % 4 + 1 == target:
                break
        else:
            raise RuntimeError("no path end subpath with %d vertices in its last word" % target)
        stream.style(join=join, cap=cap)
        stream.subpath(points, closed=closed, path_end=True)
    return stream


def case_mix():
    rng = random.Random(4004)
    stream = Stream()
    while len(stream.beats) < 2000:
        pick = rng.random()
        if pick < 0.25:
            stream.width(rng.choice([0.0625, 0.5, 1.0, 2.5, 7.0, 20.0, 70.0, 200.0]))
        if pick < 0.5:
            stream.style(join=rng.randint(0, 3), cap=rng.randint(0, 3),
                         limit=rng.choice([1.0, 1.5, 4.0, 16.0]))
        if rng.random() < 0.2:
            count = rng.randint(0, 8)
            entries = [rng.choice([0, 1, 3, 6, 10, 25]) for _ in range(max(count, 1))]
            stream.dashes(entries[:count] if count else [], rng.choice([0, 2.5, 13]))
            if count == 0:
                stream.solid()

        count = rng.choice([1, 2, 3, 5, 10, 30])
        x = rng.uniform(-1800, 1800)
        y = rng.uniform(-1800, 1800)
        points = [(x, y)]
        heading = rng.uniform(0, 360)
        for _ in range(count - 1):
            if rng.random() < 0.05:
                points.append(points[-1])
                continue
            heading += rng.uniform(-170, 170)
            length = rng.choice([0.0625, 1, 5, 20, 60])
            px = max(-2048, min(2047.9375, points[-1][0] + length * math.cos(math.radians(heading))))
            py = max(-2048, min(2047.9375, points[-1][1] + length * math.sin(math.radians(heading))))
            points.append((px, py))
        stream.subpath(points, closed=rng.random() < 0.3, path_end=rng.random() < 0.4)

        # config beat inside the next subpath
        if rng.random() < 0.1:
            stream.vertex(raw(x), raw(y + 10), first=True)
            stream.vertex(raw(x + 10), raw(y + 10))
            stream.width(rng.choice([1.0, 3.0]))
            stream.vertex(raw(x + 10), raw(y + 30), last=True)
    stream.end_path()
    return stream


# ----------------------------------------------------------------------------
# Throughput cases behind other work
# ----------------------------------------------------------------------------

# Each case has a comparison stream of the same beats in which the work
# ahead is drawn solid with bevel joins. Dash entries are written as 0 and
# join_style as 1 there, so the configuration beats and their cycles stay
# the same. Raw units throughout.

def row_settings(stream, half_width):
    stream.config(HALF_WIDTH, half_width)
    stream.style(join=1, cap=0)


def dashed_rows(entries, reference):
    stream = Stream()
    row_settings(stream, 40)
    stream.config(DASH_OFFSET, 0)
    for number, length in enumerate(entries):
        stream.config(DASH_ENTRY + number, 0 if reference else length)
    return stream


def case_thr_a(reference=False):
    """Round-joined dashed subpaths and solid ones in turn, 40-degree turns."""
    stream = dashed_rows((15701, 941), reference)

    def pair(phase, copy, last):
        if phase == 0:
            stream.config(JOIN_STYLE, 1 if reference else 2)
            stream.config(DASH_COUNT, 2)
        else:
            stream.config(JOIN_STYLE, 1)
            stream.config(DASH_COUNT, 0)
        row_subpath(stream, -24000 + 1500 * (2 * copy + phase), ROW_VERTICES, 1500, 20, last)

    steady_stretch(stream, 2, MARK_BEHIND, pair, 12)
    return stream


def rounded_rows(half_width, angle, reference):
    stream = Stream()
    row_settings(stream, half_width)

    def pair(phase, copy, last):
        stream.config(JOIN_STYLE, 2 if phase == 0 and not reference else 1)
        row_subpath(stream, -24000 + 1500 * (2 * copy + phase), ROW_VERTICES, 1500, angle, last)

    steady_stretch(stream, 2, MARK_BEHIND, pair, 14)
    return stream


def case_thr_b(reference=False):
    """Round joins of no arc point, 5.9-degree turns."""
    return rounded_rows(33, 2.95, reference)


def case_thr_c(reference=False):
    """Round joins of three arc points, 40-degree turns."""
    return rounded_rows(300, 20, reference)


def case_thr_d(reference=False):
    """Subpaths behind the square caps of a wide stroke, cap segments off the axes."""
    stream = Stream()
    stream.config(HALF_WIDTH, 2055)
    stream.style(join=1, cap=0 if reference else 1)

    def capped(phase, copy, last):
        points = alternating_points((-20000, -26000 + 1200 * copy), 20, 1000, (32.9, 52.9))
        stream.subpath(points, path_end=last, pixels=False)

    steady_stretch(stream, 1, MARK_BEHIND, capped, 12)
    return stream


def case_thr_e(reference=False):
    """Short dashed subpaths of 53 boundaries and long solid ones in turn."""
    stream = dashed_rows((170, 276), reference)

    def pair(phase, copy, last):
        stream.config(DASH_COUNT, 2 if phase == 0 else 0)
        y = -24000 + 1500 * (2 * copy + phase)
        if phase == 0:
            row_subpath(stream, y, 5, 3000, 10, last)
        else:
            row_subpath(stream, y, ROW_VERTICES, 1000, 10, last)

    steady_stretch(stream, 2, MARK_BEHIND, pair, 8)
    return stream


def reference_case(builder):
    return lambda: builder(reference=True)


CASES = [
    ("workload", case_workload),
    ("joins", case_joins),
    ("caps", case_caps),
    ("dashes", case_dashes),
    ("config", case_config),
    ("short", case_short),
    ("range", case_range),
    ("pathend", case_pathend),
    ("mix", case_mix),
    ("thr_a", case_thr_a),
    ("thr_a_ref", reference_case(case_thr_a)),
    ("thr_b", case_thr_b),
    ("thr_b_ref", reference_case(case_thr_b)),
    ("thr_c", case_thr_c),
    ("thr_c_ref", reference_case(case_thr_c)),
    ("thr_d", case_thr_d),
    ("thr_d_ref", reference_case(case_thr_d)),
    ("thr_e", case_thr_e),
    ("thr_e_ref", reference_case(case_thr_e)),
]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

# Cycles of every beat after the throughput table of the interface
# specification, with one per dash boundary. Round arcs are left to the
# testbench, which knows ROTATORS.
VERTEX_CYCLES = 2
CLOSING_CYCLES = 2
CONFIG_CYCLES = 1
MITER_LIMIT_CYCLES = 23
RESERVED = (6, 7)

# Bits 23 and 22 of a latency line's beat field
STRICT_FLAG = 1 << 23
CLOSING_FLAG = 1 << 22


def beat_cycles(beats, result):
    """Cycle allowance, segments and dash boundaries of every beat."""
    cycles = []
    written = set()
    open_subpath = False
    for beat in beats:
        fields = model.decode_beat(beat)
        if fields.config:
            cycles.append(MITER_LIMIT_CYCLES if fields.address == MITER_LIMIT else CONFIG_CYCLES)
            if fields.address not in RESERVED:
                written.add(fields.address)
            continue

        # Every register written since the last subpath start costs a cycle
        # at the next one, even when the value did not change.
        own = VERTEX_CYCLES
        if fields.first or not open_subpath:
            own += len(written)
            written = set()
        open_subpath = not fields.last
        cycles.append(own)

    segments = [0] * len(beats)
    boundaries = [0] * len(beats)
    for record in result.segments:
        segments[record.beat] += 1
        boundaries[record.beat] += record.boundaries
        cycles[record.beat] += record.boundaries
        if record.closing:
            cycles[record.beat] += CLOSING_CYCLES
    return cycles, segments, boundaries


def write_case(directory, name, stream):
    beats = stream.beats
    result = model.run(beats)
    latency = model.latency_joins(result)
    cycles, segments, boundaries = beat_cycles(beats, result)
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        for beat in beats:
            handle.write("%012x\n" % beat)
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        for word in result.words:
            handle.write("%032x\n" % word)
    with open(os.path.join(directory, name + ".lat"), "w") as handle:
        for beat, vertex, closing in latency:
            if beat >= CLOSING_FLAG:
                raise ValueError("beat %d of %s beyond the latency line's beat field" % (beat, name))
            flag = STRICT_FLAG if stream.strict_beats[beat] else 0
            if closing:
                flag = STRICT_FLAG | CLOSING_FLAG
            handle.write("%06x%06x\n" % (flag | beat, vertex))
    with open(os.path.join(directory, name + ".cyc"), "w") as handle:
        for row in zip(stream.marks, segments, boundaries, cycles):
            if row[2] > 0xFFFF or row[3] > 0xFFFF:
                raise ValueError("beat fields of %s out of range: %r" % (name, row))
            handle.write("%01x%01x%04x%04x\n" % row)
    with open(os.path.join(directory, name + ".arc"), "w") as handle:
        for arc in result.arcs:
            handle.write("%06x%02x\n" % (arc.beat, arc.points))
    with open(os.path.join(directory, name + ".cnt"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (len(beats), len(result.words), len(latency),
                                                  len(result.arcs)))
    return len(beats), len(result.words), len(latency), len(result.arcs), sum(boundaries)


def main(argv):
    directory = argv[1] if len(argv) > 1 else CASE_DIR
    os.makedirs(directory, exist_ok=True)
    for name, builder in CASES:
        beats, words, joins, arcs, boundaries = write_case(directory, name, builder())
        print("%-10s %6d beats %6d words %5d joins %5d arcs %6d dash boundaries"
              % (name, beats, words, joins, arcs, boundaries))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
