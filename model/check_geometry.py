#!/usr/bin/env python3
# ============================================================================
# check_geometry.py   stroke geometry checks of the reference model
# ============================================================================

import argparse
import importlib.util
import math
import os
import random
import sys

import numpy as np

TOLERANCE = 0.3
CHORD_LIMIT = 0.25
MITER_MARGIN = 0.01
NEAR_LIMIT_JOINS = 200

model = None


def load_model(path):
    spec = importlib.util.spec_from_file_location("stk_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ----------------------------------------------------------------------------
# Shapes of the exact stroke
# ----------------------------------------------------------------------------

class Polygon:
    def __init__(self, points):
        self.points = np.array(points, dtype=float)

    def bounds(self):
        return self.points.min(axis=0), self.points.max(axis=0)

    def inside(self, px, py):
        points = self.points
        count = len(points)
        area = 0.0
        for j in range(count):
            x0, y0 = points[j]
            x1, y1 = points[(j + 1) % count]
            area += x0 * y1 - x1 * y0
        if abs(area) < 1e-12:
            return np.zeros(px.shape, dtype=bool)
        sign = 1.0 if area > 0 else -1.0
        result = np.ones(px.shape, dtype=bool)
        for j in range(count):
            x0, y0 = points[j]
            x1, y1 = points[(j + 1) % count]
            result &= sign * ((x1 - x0) * (py - y0) - (y1 - y0) * (px - x0)) >= -1e-9
        return result


class Sector:
    """Disk part around centre, between two rays when given."""

    def __init__(self, centre, radius, first=None, second=None, turn=1):
        self.centre = np.array(centre, dtype=float)
        self.radius = radius
        self.first = first
        self.second = second
        self.turn = turn

    def bounds(self):
        return self.centre - self.radius, self.centre + self.radius

    def inside(self, px, py):
        ux = px - self.centre[0]
        uy = py - self.centre[1]
        result = ux * ux + uy * uy <= self.radius * self.radius
        if self.first is not None:
            fx, fy = self.first
            result &= self.turn * (fx * uy - fy * ux) >= -1e-9
        if self.second is not None:
            sx, sy = self.second
            result &= self.turn * (ux * sy - uy * sx) >= -1e-9
        return result


# ----------------------------------------------------------------------------
# Exact stroke in floating point
# ----------------------------------------------------------------------------

def unit_normal(p, q):
    dx = q[0] - p[0]
    dy = q[1] - p[1]
    length = math.hypot(dx, dy)
    return (-dy / length, dx / length), (dx / length, dy / length), length


def join_shapes(q, n0, n1, half_width, style, limit):
    """Required and allowed shapes of the join between normals n0 and n1 at q."""
    cross = n0[0] * n1[1] - n0[1] * n1[0]
    dot = n0[0] * n1[0] + n0[1] * n1[1]
    if abs(cross) < 1e-12 and dot > 0:
        return [], []
    side = -1.0 if cross > 0 else 1.0
    outer_end = (q[0] + side * half_width * n0[0], q[1] + side * half_width * n0[1])
    outer_start = (q[0] + side * half_width * n1[0], q[1] + side * half_width * n1[1])
    bevel = Polygon([q, outer_end, outer_start])

    if style == 2:
        turn = -side
        first = (side * n0[0], side * n0[1])
        second = (side * n1[0], side * n1[1])
        if dot < -1 + 1e-9:
            second = None
        shape = Sector(q, half_width, first, second, turn)
        return [shape], [shape]
    if style != 0 or 1 + dot < 1e-12:
        return [bevel], [bevel]

    ratio = math.sqrt(2.0 / (1.0 + dot))
    factor = half_width / (1.0 + dot)
    tip = (q[0] + side * factor * (n0[0] + n1[0]), q[1] + side * factor * (n0[1] + n1[1]))
    miter = Polygon([q, outer_end, tip, outer_start])
    if ratio <= limit * (1 - MITER_MARGIN):
        return [miter], [miter]
    if ratio >= limit * (1 + MITER_MARGIN):
        return [bevel], [bevel]
    return [bevel], [miter]


def cap_shape(q, normal, forward, half_width, style):
    if style == 1:
        w = half_width
        corners = [(q[0] + w * normal[0], q[1] + w * normal[1]),
                   (q[0] - w * normal[0], q[1] - w * normal[1]),
                   (q[0] - w * normal[0] + w * forward[0], q[1] - w * normal[1] + w * forward[1]),
                   (q[0] + w * normal[0] + w * forward[0], q[1] + w * normal[1] + w * forward[1])]
        return [Polygon(corners)]
    if style == 2:
        return [Sector(q, half_width, normal, (-normal[0], -normal[1]), -1)]
    return []


def float_walk(state, length):
    intervals = []
    t = 0.0
    while True:
        if state["remaining"] > length - t:
            if state["on"] and (t < length or t == 0):
                intervals.append((t, length, False))
            state["remaining"] -= length - t
            return intervals
        if state["on"] and state["remaining"] > 0:
            intervals.append((t, t + state["remaining"], True))
        t += state["remaining"]
        state["index"] = (state["index"] + 1) % state["count"]
        state["remaining"] = state["entries"][state["index"]]
        state["on"] = not state["on"]


def exact_stroke(points, closed, config):
    """Shapes of one subpath's stroke, from pixel coordinates."""
    w = config["half_width"]
    join = {0: 0, 1: 1, 2: 2, 3: 1}[config["join"]]
    cap = {0: 0, 1: 1, 2: 2, 3: 0}[config["cap"]]
    limit = config["limit"]
    entries = config.get("dashes", [])
    dashed = len(entries) > 0 and sum(entries) > 0

    vertices = [points[0]]
    for point in points[1:]:
        if point != vertices[-1]:
            vertices.append(point)
    segments = list(zip(vertices[:-1], vertices[1:]))
    if closed and vertices[-1] != vertices[0]:
        segments.append((vertices[-1], vertices[0]))
    if not segments:
        return [], []

    # Dashes are walked over the segment lengths that the direction unit
    # reports, so that length rounding does not show up as a shape error.
    state = None
    if dashed:
        state = {"count": len(entries), "entries": entries, "index": 0,
                 "remaining": entries[0], "on": True}
        float_walk(state, config.get("offset", 0.0))
    start_on = state["on"] if dashed else True

    required = []
    allowed = []
    piece_open = False
    piece_normal = None
    for p, q in segments:
        normal, forward, length = unit_normal(p, q)
        fixed = model.direction(int(round((q[0] - p[0]) * 16)), int(round((q[1] - p[1]) * 16)))
        walk_length = fixed.length / 16.0
        if dashed:
            intervals = float_walk(state, walk_length)
        else:
            intervals = [(0.0, walk_length, False)]
        for t0, t1, boundary in intervals:
            f0 = t0 / walk_length if walk_length > 0 else 0.0
            f1 = t1 / walk_length if walk_length > 0 else 1.0
            a = (p[0] + f0 * (q[0] - p[0]), p[1] + f0 * (q[1] - p[1]))
            b = (p[0] + f1 * (q[0] - p[0]), p[1] + f1 * (q[1] - p[1]))
            if piece_open:
                need, may = join_shapes(a, piece_normal, normal, w, join, limit)
                required += need
                allowed += may
            body = Polygon([(a[0] + w * normal[0], a[1] + w * normal[1]),
                            (a[0] - w * normal[0], a[1] - w * normal[1]),
                            (b[0] - w * normal[0], b[1] - w * normal[1]),
                            (b[0] + w * normal[0], b[1] + w * normal[1])])
            required.append(body)
            allowed.append(body)
            piece_open = not boundary
            piece_normal = normal

    first_normal, first_forward, _ = unit_normal(*segments[0])
    if closed:
        if piece_open and start_on:
            need, may = join_shapes(vertices[0], piece_normal, first_normal, w, join, limit)
            required += need
            allowed += may
        return required, allowed

    if piece_open:
        last_forward = unit_normal(*segments[-1])[1]
        shapes = cap_shape(vertices[-1], piece_normal, last_forward, w, cap)
        required += shapes
        allowed += shapes
    if start_on:
        backward = (-first_forward[0], -first_forward[1])
        flipped = (-first_normal[0], -first_normal[1])
        shapes = cap_shape(vertices[0], flipped, backward, w, cap)
        required += shapes
        allowed += shapes
    return required, allowed


# ----------------------------------------------------------------------------
# Sample grid
# ----------------------------------------------------------------------------

def disk_offsets(radius, step):
    reach = int(math.ceil(radius / step))
    offsets = []
    for i in range(-reach, reach + 1):
        for j in range(-reach, reach + 1):
            if (i * step) ** 2 + (j * step) ** 2 <= radius * radius + 1e-12:
                offsets.append((i, j))
    return offsets


def shifted(mask, i, j):
    result = np.zeros_like(mask)
    rows, cols = mask.shape
    result[max(0, -i):rows - max(0, i), max(0, -j):cols - max(0, j)] = \
        mask[max(0, i):rows - max(0, -i), max(0, j):cols - max(0, -j)]
    return result


def erode(mask, offsets):
    result = mask.copy()
    for i, j in offsets:
        result &= shifted(mask, i, j)
    return result


def dilate(mask, offsets):
    result = mask.copy()
    for i, j in offsets:
        result |= shifted(mask, i, j)
    return result


def paint_shapes(shapes, xs, ys):
    mask = np.zeros((len(ys), len(xs)), dtype=bool)
    for shape in shapes:
        low, high = shape.bounds()
        i0 = max(0, np.searchsorted(ys, low[1] - 1e-9))
        i1 = min(len(ys), np.searchsorted(ys, high[1] + 1e-9, side="right"))
        j0 = max(0, np.searchsorted(xs, low[0] - 1e-9))
        j1 = min(len(xs), np.searchsorted(xs, high[0] + 1e-9, side="right"))
        if i0 >= i1 or j0 >= j1:
            continue
        px, py = np.meshgrid(xs[j0:j1], ys[i0:i1])
        mask[i0:i1, j0:j1] |= shape.inside(px, py)
    return mask


def strip_triangles(vertices):
    triangles = []
    for j in range(len(vertices) - 2):
        a, b, c = vertices[j], vertices[j + 1], vertices[j + 2]
        area = (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])
        if area != 0:
            triangles.append(Polygon([(v[0] / 16.0, v[1] / 16.0) for v in (a, b, c)]))
    return triangles


def compare(vertices, required, allowed, step):
    triangles = strip_triangles(vertices)
    lows = [s.bounds()[0] for s in allowed + triangles]
    highs = [s.bounds()[1] for s in allowed + triangles]
    low = np.min(lows, axis=0) - 1.0
    high = np.max(highs, axis=0) + 1.0
    xs = np.arange(low[0], high[0], step)
    ys = np.arange(low[1], high[1], step)

    offsets = disk_offsets(TOLERANCE, step)
    deep = erode(paint_shapes(required, xs, ys), offsets)
    near = dilate(paint_shapes(allowed, xs, ys), offsets)
    covered = paint_shapes(triangles, xs, ys)

    missing = deep & ~covered
    excess = covered & ~near
    worst = None
    if missing.any():
        i, j = np.argwhere(missing)[0]
        worst = "uncovered sample (%.2f, %.2f)" % (xs[j], ys[i])
    elif excess.any():
        i, j = np.argwhere(excess)[0]
        worst = "covered sample outside (%.2f, %.2f)" % (xs[j], ys[i])
    return int(missing.sum()), int(excess.sum()), worst


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def stream_for(points, closed, config):
    beats = [
        model.config_beat(0, int(round(config["half_width"] * 16))),
        model.config_beat(1, config["join"]),
        model.config_beat(2, config["cap"]),
        model.config_beat(3, int(round(config["limit"] * 256))),
    ]
    entries = config.get("dashes", [])
    for j, length in enumerate(entries):
        beats.append(model.config_beat(8 + j, int(round(length * 16))))
    beats.append(model.config_beat(4, len(entries)))
    beats.append(model.config_beat(5, int(round(config.get("offset", 0.0) * 16))))
    for j, (x, y) in enumerate(points):
        last = j == len(points) - 1
        beats.append(model.vertex_beat(int(round(x * 16)), int(round(y * 16)), first=(j == 0),
                                       last=last, closed=closed and last, path_end=last))
    return beats


def turn_path(origin, heading, turns, length):
    x, y = origin
    points = [(x, y)]
    for turn in [0] + turns:
        heading += turn
        x += length * math.cos(math.radians(heading))
        y += length * math.sin(math.radians(heading))
        points.append((round(x * 16) / 16.0, round(y * 16) / 16.0))
    return points


def coverage_cases():
    cases = []
    turns = [25, -25, 80, -80, 135, -135, 170, -170]
    for join in (0, 1, 2, 3):
        for width in (0.5, 1.5, 4.0, 12.0):
            length = max(8.0, 3.0 * width)
            points = turn_path((0.0, 0.0), 7.0, turns, length)
            for cap in (0, 1, 2):
                config = {"half_width": width, "join": join, "cap": cap, "limit": 4.0}
                cases.append(("join %d cap %d w %.4g open" % (join, cap, width),
                              points, False, config))
            ring = turn_path((0.0, 0.0), 0.0, [100, 110, 90], length)[:-1]
            config = {"half_width": width, "join": join, "cap": 0, "limit": 4.0}
            cases.append(("join %d w %.4g closed" % (join, width), ring, True, config))
            clockwise = [(x, -y) for x, y in ring]
            cases.append(("join %d w %.4g closed cw" % (join, width), clockwise, True, config))

    for limit in (1.0, 1.5, 2.5, 16.0):
        config = {"half_width": 3.0, "join": 0, "cap": 1, "limit": limit}
        cases.append(("miter limit %.4g" % limit,
                      turn_path((0.0, 0.0), 0.0, [30, -60, 100, -150], 20.0), False, config))

    for width in (24.0, 40.0):
        for cap in (1, 2):
            config = {"half_width": width, "join": 2, "cap": cap, "limit": 4.0}
            cases.append(("wide w %.4g cap %d" % (width, cap),
                          [(0.0, 0.0), (100.0, 20.0), (40.0, 110.0)], False, config))

    zigzag = turn_path((0.0, 0.0), 0.0, [90, -90, 60], 30.0)
    dash_sets = [([10.0, 4.0], 0.0), ([7.0, 3.0, 2.0], 2.5), ([5.0, 0.0, 5.0, 3.0], 1.0),
                 ([30.0, 0.0], 0.0), ([13.0, 2.0, 1.0, 2.0, 6.0, 1.0, 3.0, 4.0], 11.0)]
    for number, (entries, offset) in enumerate(dash_sets):
        for join, cap in ((0, 2), (2, 1), (1, 0)):
            config = {"half_width": 1.5, "join": join, "cap": cap, "limit": 4.0,
                      "dashes": entries, "offset": offset}
            cases.append(("dash %d join %d cap %d" % (number, join, cap), zigzag, False, config))
        config = {"half_width": 1.5, "join": 0, "cap": 0, "limit": 4.0,
                  "dashes": entries, "offset": offset}
        ring = turn_path((0.0, 0.0), 0.0, [120, 120], 40.0)[:-1]
        cases.append(("dash %d closed" % number, ring, True, config))
    return cases


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def check_coverage(tally, verbose):
    for name, points, closed, config in coverage_cases():
        vertices = model.run(stream_for(points, closed, config)).vertices
        required, allowed = exact_stroke(points, closed, config)
        step = 0.05 if config["half_width"] < 2 else 0.1
        missing, excess, worst = compare(vertices, required, allowed, step)
        if verbose:
            print("coverage %-28s missing %5d excess %5d" % (name, missing, excess))
        tally.record("coverage " + name, missing == 0 and excess == 0,
                     "missing %d excess %d, first %s" % (missing, excess, worst))


def covered_by_strip(vertices, point):
    x, y = point
    for triangle in strip_triangles(vertices):
        if triangle.inside(np.array([x]), np.array([y]))[0]:
            return True
    return False


def check_outer_side(tally):
    # Closed triangle of half-width 2 px, turning left at (10, 0), and its mirror image
    for join, kind in ((0, "miter"), (1, "bevel")):
        for mirror in (1, -1):
            points = [(0.0, 0.0), (10.0, 0.0), (10.0, 10.0 * mirror)]
            config = {"half_width": 2.0, "join": join, "cap": 0, "limit": 4.0}
            result = model.run(stream_for(points, True, config))
            vertices = result.vertices
            name = "outer side %s %s turn" % (kind, "left" if mirror > 0 else "right")

            if join == 0:
                outer = (12.0, -2.0 * mirror)
                inner = (8.0, 2.0 * mirror)
                tips = [v for v in vertices
                        if abs(v[0] / 16.0 - outer[0]) < 0.2 and abs(v[1] / 16.0 - outer[1]) < 0.2]
                wrong = [v for v in vertices
                         if abs(v[0] / 16.0 - inner[0]) < 0.2 and abs(v[1] / 16.0 - inner[1]) < 0.2]
                probe = (11.8, -1.8 * mirror)
                ok = bool(tips) and not wrong and covered_by_strip(vertices, probe)
                tally.record(name, ok, "tip near (12, %g) %s, inner tip %s, probe covered %s" % (
                    -2.0 * mirror, bool(tips), bool(wrong), covered_by_strip(vertices, probe)))
            else:
                probe = (10.9, -0.9 * mirror)
                beyond = (11.4, -1.4 * mirror)
                ok = covered_by_strip(vertices, probe) and not covered_by_strip(vertices, beyond)
                tally.record(name, ok, "bevel probe covered %s, beyond covered %s" % (
                    covered_by_strip(vertices, probe), covered_by_strip(vertices, beyond)))


def chord_error(centre, arc, radius):
    worst = 0.0
    cx, cy = centre
    for (ax, ay), (bx, by) in zip(arc[:-1], arc[1:]):
        ax, ay, bx, by = ax / 16.0 - cx, ay / 16.0 - cy, bx / 16.0 - cx, by / 16.0 - cy
        worst = max(worst, math.hypot(ax, ay) - radius)
        dx, dy = bx - ax, by - ay
        span = dx * dx + dy * dy
        f = 0.0 if span == 0 else max(0.0, min(1.0, -(ax * dx + ay * dy) / span))
        worst = max(worst, radius - math.hypot(ax + f * dx, ay + f * dy))
    return worst


def check_chords(tally, verbose):
    widths = []
    for arc_class in range(9):
        top = 16 << arc_class
        bottom = 1 if arc_class == 0 else (8 << arc_class) + 1
        widths.append((arc_class, bottom))
        widths.append((arc_class, (bottom + min(top, 4095)) // 2))
        widths.append((arc_class, min(top, 4095)))
    centre = (0, 0)
    for arc_class, raw_width in widths:
        radius = raw_width / 16.0
        worst = 0.0
        for angle in range(0, 360, 7):
            heading = math.radians(angle + 0.3)
            dx = int(round(4096 * math.cos(heading)))
            dy = int(round(4096 * math.sin(heading)))
            config = model.Config()
            config.half_width = raw_width
            config.cap_style = 2
            config.join_style = 2
            normal = model.direction(dx, dy)
            normal = (normal.nx, normal.ny)
            cap = model.end_cap_vertices(centre, normal, config)
            arc = [cap[0]] + cap[2:-2:2] + [cap[-1]]
            worst = max(worst, chord_error((0.0, 0.0), arc, radius))

            for turn in (20, 75, 130, 178):
                for sign in (1, -1):
                    second = heading + sign * math.radians(turn)
                    ex = int(round(4096 * math.cos(second)))
                    ey = int(round(4096 * math.sin(second)))
                    following = model.direction(ex, ey)
                    following = (following.nx, following.ny)
                    join, kind, _ = model.join_vertices(centre, normal, following, config)
                    if kind != "round":
                        continue
                    arc = [join[0]] + join[2:-2:2] + [join[-1]]
                    worst = max(worst, chord_error((0.0, 0.0), arc, radius))
        if verbose:
            print("chord class %d width %8.4f px  error %.4f px" % (arc_class, radius, worst))
        tally.record("chord class %d width %.4f" % (arc_class, radius), worst < CHORD_LIMIT,
                     "error %.4f px" % worst)



# ----------------------------------------------------------------------------
# Joins near the miter limit
# ----------------------------------------------------------------------------

def convex_distance(points, px, py):
    """Distance of each sample from a convex polygon, zero inside it."""
    count = len(points)
    area = 0.0
    for j in range(count):
        x0, y0 = points[j]
        x1, y1 = points[(j + 1) % count]
        area += x0 * y1 - x1 * y0
    sign = 1.0 if area > 0 else -1.0
    inside = np.ones(px.shape, dtype=bool)
    nearest = np.full(px.shape, np.inf)
    for j in range(count):
        x0, y0 = points[j]
        x1, y1 = points[(j + 1) % count]
        ex, ey = x1 - x0, y1 - y0
        inside &= sign * (ex * (py - y0) - ey * (px - x0)) >= -1e-9
        span = ex * ex + ey * ey
        f = np.zeros(px.shape) if span == 0 else np.clip(((px - x0) * ex + (py - y0) * ey) / span, 0, 1)
        nearest = np.minimum(nearest, np.hypot(px - x0 - f * ex, py - y0 - f * ey))
    return np.where(inside, 0.0, nearest)


def triangle_samples(a, b, c, steps):
    u, v = np.meshgrid(np.linspace(0, 1, steps + 1), np.linspace(0, 1, steps + 1))
    keep = u + v <= 1 + 1e-12
    u, v = u[keep], v[keep]
    px = a[0] + u * (b[0] - a[0]) + v * (c[0] - a[0])
    py = a[1] + u * (b[1] - a[1]) + v * (c[1] - a[1])
    return px, py


def segment_distance(a, b, px, py):
    ex, ey = b[0] - a[0], b[1] - a[1]
    span = ex * ex + ey * ey
    f = np.clip(((px - a[0]) * ex + (py - a[1]) * ey) / span, 0, 1)
    return np.hypot(px - a[0] - f * ex, py - a[1] - f * ey)


def miter_join_figures(points, raw_width, raw_limit):
    """Tip error, outside distance and uncovered samples of one miter join, in pixels."""
    config = {"half_width": raw_width / 16.0, "join": 0, "cap": 0, "limit": raw_limit / 256.0}
    result = model.run(stream_for(points, False, config))
    p, q, r = [np.array(point, dtype=float) for point in points]
    w = config["half_width"]
    n0, _, _ = unit_normal(p, q)
    n1, _, _ = unit_normal(q, r)
    cross = n0[0] * n1[1] - n0[1] * n1[0]
    dot = n0[0] * n1[0] + n0[1] * n1[1]
    side = -1.0 if cross > 0 else 1.0
    ratio = math.sqrt(2.0 / (1.0 + dot))
    outer_end = q + side * w * np.array(n0)
    outer_start = q + side * w * np.array(n1)
    tip = q + side * w / (1.0 + dot) * (np.array(n0) + np.array(n1))

    shapes = [[p + w * np.array(n0), p - w * np.array(n0), q - w * np.array(n0), q + w * np.array(n0)],
              [q + w * np.array(n1), q - w * np.array(n1), r - w * np.array(n1), r + w * np.array(n1)]]
    if ratio < config["limit"] * (1 + MITER_MARGIN):
        shapes.append([q, outer_end, tip, outer_start])
    else:
        shapes.append([q, outer_end, outer_start])
    triangles = strip_triangles(result.vertices)

    outside = 0.0
    for triangle in triangles:
        a, b, c = triangle.points
        px, py = triangle_samples(a, b, c, 24)
        distance = np.full(px.shape, np.inf)
        for shape in shapes:
            distance = np.minimum(distance, convex_distance(shape, px, py))
        outside = max(outside, float(distance.max()))

    # Samples of the exact miter that lie deeper than the tolerance
    uncovered = 0
    if ratio <= config["limit"] * (1 - MITER_MARGIN):
        for a, b, c in ((q, outer_end, tip), (q, tip, outer_start)):
            px, py = triangle_samples(a, b, c, 40)
            deep = (segment_distance(outer_end, tip, px, py) >= TOLERANCE) & \
                   (segment_distance(tip, outer_start, px, py) >= TOLERANCE)
            covered = np.zeros(px.shape, dtype=bool)
            for triangle in triangles:
                covered |= triangle.inside(px, py)
            uncovered += int((deep & ~covered).sum())

    tip_error = None
    drawn = [join for join in result.joins if join.kind == "miter"]
    if drawn:
        vertex = result.vertices[drawn[0].vertex]
        tip_error = math.hypot(vertex[0] / 16.0 - tip[0], vertex[1] / 16.0 - tip[1])
    return tip_error, outside, uncovered, ratio


def near_limit_path(rng, raw_width, limit):
    """Three raw vertices whose join has a miter ratio between half the limit and the limit."""
    while True:
        ratio = rng.uniform(limit / 2, limit * (1 - MITER_MARGIN))
        turn = math.pi - 2 * math.asin(1 / ratio)
        heading = rng.uniform(0, 2 * math.pi)
        sign = rng.choice((1, -1))
        reach = raw_width * math.sin(turn)
        first = rng.uniform(1.2 * reach + 16, 1.2 * reach + 3200)
        second = rng.uniform(1.2 * reach + 16, 1.2 * reach + 3200)
        after = heading + sign * turn
        shape = [(-first * math.cos(heading), -first * math.sin(heading)), (0.0, 0.0),
                 (second * math.cos(after), second * math.sin(after))]
        bisector = (math.cos(heading) - math.cos(after), math.sin(heading) - math.sin(after))
        scale = raw_width * ratio / math.hypot(*bisector)
        # body corners and the tip stay inside the coordinate range
        tip = (bisector[0] * scale, bisector[1] * scale)
        low = [min([point[k] - raw_width for point in shape] + [tip[k]]) for k in (0, 1)]
        high = [max([point[k] + raw_width for point in shape] + [tip[k]]) for k in (0, 1)]
        if high[0] - low[0] > 64000 or high[1] - low[1] > 64000:
            continue
        qx = rng.uniform(-32000 - low[0], 32000 - high[0])
        qy = rng.uniform(-32000 - low[1], 32000 - high[1])
        points = [(int(round(qx + x)), int(round(qy + y))) for x, y in shape]
        if points[0] != points[1] and points[1] != points[2]:
            return [(x / 16.0, y / 16.0) for x, y in points]


REPORTED_JOINS = [
    (0x0010, 0x0400, [(-4000, -3000), (-7251, 5392), (-8501, -3521)]),
    (0x03E8, 0x1000, [(-4000, -3000), (4968, -2241), (-4023, -1837)]),
    (0x0010, 0x1000, [(-4000, -3000), (4977, -2359), (-4010, -1870)]),
]


def check_miter_limit(tally, verbose):
    worst_tip = 0.0
    worst_outside = 0.0
    for raw_width, raw_limit, raw_points in REPORTED_JOINS:
        points = [(x / 16.0, y / 16.0) for x, y in raw_points]
        tip_error, outside, uncovered, ratio = miter_join_figures(points, raw_width, raw_limit)
        tip_text = "none" if tip_error is None else "%.2f" % (16 * tip_error)
        name = "reported join w 0x%04x limit 0x%04x" % (raw_width, raw_limit)
        if verbose:
            print("%s ratio %.2f tip error %s raw outside %.2f raw uncovered %d" % (
                name, ratio, tip_text, 16 * outside, uncovered))
        tally.record(name, outside <= TOLERANCE and uncovered == 0,
                     "tip error %s raw, outside %.2f raw, uncovered %d" % (tip_text, 16 * outside, uncovered))

    rng = random.Random(26)
    for limit in (2, 4, 10, 16):
        for raw_width in (16, 100, 1000, 4095):
            group_tip = 0.0
            group_outside = 0.0
            group_uncovered = 0
            failed = 0
            for _ in range(NEAR_LIMIT_JOINS):
                points = near_limit_path(rng, raw_width, limit)
                tip_error, outside, uncovered, _ = miter_join_figures(points, raw_width, limit * 256)
                if tip_error is not None:
                    group_tip = max(group_tip, tip_error)
                group_outside = max(group_outside, outside)
                group_uncovered += uncovered
                if outside > TOLERANCE or uncovered:
                    failed += 1
            worst_tip = max(worst_tip, group_tip)
            worst_outside = max(worst_outside, group_outside)
            name = "near limit %d w %d raw" % (limit, raw_width)
            detail = "%d of %d joins fail, worst tip error %.2f raw, outside %.2f raw, uncovered %d" % (
                failed, NEAR_LIMIT_JOINS, 16 * group_tip, 16 * group_outside, group_uncovered)
            if verbose:
                print("%s: %s" % (name, detail))
            tally.record(name, failed == 0, detail)
    print("near-limit miters: worst tip error %.2f raw, worst outside %.2f raw" % (
        16 * worst_tip, 16 * worst_outside))


def main(argv):
    global model
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "stk_model.py"))
    parser.add_argument("--verbose", action="store_true")
    options = parser.parse_args(argv[1:])
    model = load_model(options.model)

    tally = Tally()
    check_outer_side(tally)
    check_chords(tally, options.verbose)
    check_coverage(tally, options.verbose)
    check_miter_limit(tally, options.verbose)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
