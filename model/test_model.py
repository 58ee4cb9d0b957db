#!/usr/bin/env python3
# ============================================================================
# test_model.py   self-checks of the reference model
# ============================================================================

import argparse
import importlib.util
import math
import os
import random
import sys

NORMAL_TOLERANCE = 8
LENGTH_TOLERANCE = 1.0 / 2048

model = None


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


# ----------------------------------------------------------------------------
# Tables against their formulas
# ----------------------------------------------------------------------------

def test_tables(tally):
    bad = []
    table = model.rsqrt_table()
    if len(table) != 192:
        bad.append(("entries", len(table)))
    for idx, (seed, cube) in zip(range(64, 256), table):
        exact = 32768 / math.sqrt((idx + 0.5) / 64)
        if seed != math.floor(exact + 0.5):
            bad.append(("y0", idx))
        if cube != math.floor(32768 * (seed / 32768) ** 3 + 0.5):
            bad.append(("c", idx))
        if (model.RSQRT_SEED[idx], model.RSQRT_CUBE[idx]) != (seed, cube):
            bad.append(("model", idx))
    tally.check("rsqrt seed tables", not bad, str(bad[:4]))

    bad = []
    for ix in range(64):
        exact = 65536 / (1 + (ix + 0.5) / 64)
        if model.RECIP_SEED[ix] != math.floor(exact + 0.5):
            bad.append(ix)
    tally.check("reciprocal seed table", not bad, str(bad[:4]))

    bad = []
    halfway = []
    table = model.arc_table()
    if len(table) != 9 or any(len(row) != 56 for row in table):
        bad.append(("shape", len(table)))
    for arc_class in range(9):
        theta = 2 * math.acos(1 - 0.125 / 2 ** arc_class)
        for k in range(1, 57):
            if k * theta < math.pi:
                cos_value = 16384 * math.cos(k * theta)
                sin_value = 16384 * math.sin(k * theta)
                expected = (int(math.copysign(math.floor(abs(cos_value) + 0.5), cos_value)),
                            int(math.copysign(math.floor(abs(sin_value) + 0.5), sin_value)))
                for value in (cos_value, sin_value):
                    if abs(abs(value - math.trunc(value)) - 0.5) < 1e-6:
                        halfway.append((arc_class, k))
            else:
                expected = (-16384, 0)
            if table[arc_class][k - 1] != expected:
                bad.append((arc_class, k))
            if (model.ARC_COS[arc_class][k], model.ARC_SIN[arc_class][k]) != expected:
                bad.append(("model", arc_class, k))
    tally.check("arc tables", not bad, str(bad[:4]))

    # cos_5[1] = 16384 * (2 * (63/64)^2 - 1) is exactly 16128.5, and the double
    # lands on it here, so it rounds away from zero to 16129. Another libm can
    # land one ulp to either side and change the table.
    tally.check("arc table half-way entry", halfway == [(5, 1)] and model.ARC_COS[5][1] == 16129,
                str(halfway))

    counts = [model.cap_arc_count(arc_class) for arc_class in range(9)]
    tally.check("cap arc counts", counts == [3, 4, 6, 8, 12, 17, 25, 35, 50], str(counts))


# ----------------------------------------------------------------------------
# Direction unit against floating point
# ----------------------------------------------------------------------------

def test_direction(tally):
    rng = random.Random(77)
    pairs = [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (65535, 65535), (-65535, -65535),
             (65535, -65535), (65535, 0), (0, -65535), (3, -7), (160, 0), (0, 160)]
    while len(pairs) < 50000:
        reach = 1 << rng.randint(0, 16)
        dx = max(-65535, min(65535, rng.randint(-reach, reach)))
        dy = max(-65535, min(65535, rng.randint(-reach, reach)))
        if dx or dy:
            pairs.append((dx, dy))

    worst_normal = 0.0
    worst_length = 0.0
    for dx, dy in pairs:
        result = model.direction(dx, dy)
        length = math.hypot(dx, dy)
        worst_normal = max(worst_normal, abs(result.nx + 16384 * dy / length),
                           abs(result.ny - 16384 * dx / length))
        worst_length = max(worst_length, abs(result.length - length) - length * LENGTH_TOLERANCE)
    tally.check("direction normal within %d LSB" % NORMAL_TOLERANCE,
                worst_normal <= NORMAL_TOLERANCE, "worst %.2f LSB" % worst_normal)
    tally.check("direction length within 1 LSB + 2^-11", worst_length <= 1.0,
                "worst excess %.2f LSB" % worst_length)

    # Hand-worked 10 px segment along x: mt = 1.5625, y1 = 26214 against 26214.4
    result = model.direction(160, 0)
    tally.check("direction (160, 0)",
                (result.k, result.idx, result.y0, result.c, result.y1, result.nx, result.ny,
                 result.length)
                == (9, 100, 26149, 16652, 26214, 0, 16383, 159), str(result))


# ----------------------------------------------------------------------------
# Hand-worked joins at (10, 0) px, half-width 2 px, turning left by 90 degrees
# ----------------------------------------------------------------------------

def corner_config(join):
    config = model.Config()
    config.half_width = 32
    config.join_style = join
    return config


def test_joins(tally):
    q = (160, 0)
    n0 = (0, 16381)
    n1 = (-16381, 0)

    turn = model.classify(n0, n1)
    tally.check("left turn classified", (turn.kind, turn.side, turn.turn, turn.dots)
                == ("left", -1, 1, 0), str(turn))
    turn = model.classify(n1, n0)
    tally.check("right turn classified", (turn.kind, turn.side, turn.turn) == ("right", 1, -1),
                str(turn))
    turn = model.classify(n0, (0, -16381))
    tally.check("reversal classified", (turn.kind, turn.side) == ("right", 1), str(turn))
    turn = model.classify(n0, n0)
    tally.check("straight classified", turn.kind == "straight", str(turn))

    # a = 16384 takes the bisector: z = 1, an = 32768, ix = 0, r0 = 65028,
    # e = 32514 + 4, nt = 2^17, q0 = 520224, q = 131048, u = (-64, 63), t = (-32, 31)
    directions = ((160, 0), (0, 160))
    tip = model.miter_tip(q, n0, n1, 32, -1, 0, *directions)
    tally.check("miter tip intermediates, bisector",
                (tip.edges, tip.an, tip.ix, tip.r0, tip.e, tip.nt, tip.q0, tip.q,
                 tip.vx, tip.vy, tip.tx, tip.ty)
                == (False, 32768, 0, 65028, 32518, 1 << 17, 520224, 131048, -64, 63, -32, 31),
                str(tip))

    # a sharp left turn at (160, 0) onto (-160, 40) takes the edges: norm(D) =
    # (40960, 0), norm(D') = (-40960, 10240), c = 40960 * 10240, cz = 4,
    # an = 51200, tip (420, -32) against the exact (419.94, -32)
    first = model.direction(160, 0)
    first = (first.nx, first.ny)
    sharp = model.direction(-160, 40)
    sharp = (sharp.nx, sharp.ny)
    turn = model.classify(first, sharp)
    tip = model.miter_tip(q, first, sharp, 32, turn.side, turn.dots, (160, 0), (-160, 40))
    tally.check("miter tip intermediates, edges",
                (tip.edges, tip.c, tip.cz, tip.an, tip.ix, tip.r0, tip.e, tip.g, tip.nt, tip.q0,
                 tip.q, tip.vx, tip.vy, tip.tx, tip.ty, tip.x, tip.y)
                == (True, 40960 * 10240, 4, 51200, 36, 41734, 32608, -42608640, -2601, -6626,
                    -1665, 40960, 0, -260, 0, 420, -32), str(tip))

    vertices, kind, _ = model.join_vertices(q, n0, n1, corner_config(0), directions=directions)
    tally.check("miter join", (kind, vertices) == ("miter", [(192, -31)]), str(vertices))

    vertices, kind, _ = model.join_vertices(q, n0, n1, corner_config(1))
    tally.check("bevel join", (kind, vertices) == ("bevel", []), str(vertices))

    # o = (0, 32), o' = (-32, 0), two arc points at 40.7 and 81.5 degrees with
    # cos_1 = 12416, 2434 and sin_1 = 10690, 16202
    vertices, kind, _ = model.join_vertices(q, n0, n1, corner_config(2))
    tally.check("round join", (kind, vertices) ==
                ("round", [(160, -32), (160, 0), (181, -24), (160, 0), (192, -5), (160, 0),
                           (192, 0)]), str(vertices))

    # miter limit 1.0 turns every corner into a bevel
    config = corner_config(0)
    config.miter_limit = 0x0100
    vertices, kind, _ = model.join_vertices(q, n0, n1, config)
    tally.check("miter limit fallback", kind == "bevel", kind)

    # whole strip of the open corner (0, 0), (10, 0), (10, 10) with a miter
    beats = [model.config_beat(0, 32),
             model.vertex_beat(0, 0, first=True), model.vertex_beat(160, 0),
             model.vertex_beat(160, 160, last=True, path_end=True)]
    result = model.run(beats)
    expected = [(0, 32), (0, 32), (0, -32), (160, 32), (160, -32), (192, -31),
                (128, 0), (192, 0), (128, 160), (192, 160), (192, 160), (192, 160)]
    tally.check("corner strip", result.vertices == expected, str(result.vertices))
    tally.check("corner latency line", model.latency_joins(result) == [(3, 5, False)],
                str(model.latency_joins(result)))

    # the closed corner adds the join into its closing segment, which the
    # last vertex completes, and leaves out the closing join
    beats[-1] = model.vertex_beat(160, 160, last=True, closed=True, path_end=True)
    result = model.run(beats)
    tally.check("closed corner latency lines",
                model.latency_joins(result) == [(3, 5, False), (3, 10, True)],
                str(model.latency_joins(result)))


# ----------------------------------------------------------------------------
# Dash walk, registers and packing
# ----------------------------------------------------------------------------

def test_walk_and_packing(tally):
    config = model.Config()
    config.dash_count = 2
    config.dash_entry[:2] = [80, 48]
    state = model.DashState(config)
    intervals = model.dash_walk(state, 159)
    tally.check("dash walk", intervals == [(0, 80, True), (128, 159, False)]
                and state.remaining == 49 and state.on, str(intervals))

    state = model.DashState(config)
    model.walk_offset(state, 80)
    tally.check("offset on a boundary", (state.index, state.remaining, state.on) == (1, 48, False),
                str((state.index, state.remaining, state.on)))

    limited = [model.limit_register(a, v) for a, v in
               ((0, 0), (0, 0x1000), (3, 0x00FF), (3, 0x1001), (4, 9), (4, 0x13), (1, 6), (6, 1))]
    tally.check("register limits", limited == [1, 0x0FFF, 0x0100, 0x1000, 8, 3, 2, None],
                str(limited))

    beats = [model.vertex_beat(0, 0, first=True),
             model.vertex_beat(160, 0, last=True, path_end=True)]
    result = model.run(beats)
    tally.check("path end padding", len(result.words) == 2 and
                result.vertices[-4:] == [(160, -16)] * 4, str(result.vertices))
    tally.check("word layout", result.words[0] == 0x001000a0fff000000010000000100000,
                "%032x" % result.words[0])

    beats = [model.vertex_beat(5, 5, first=True, last=True, path_end=True)]
    tally.check("one-point path writes nothing", model.run(beats).words == [])

    # 1/16 px segment: y1 = 32767 gives len = 0, and the body still runs from P to Q
    expected = [(0, 32), (0, 32), (0, -32), (1, 32), (1, -32), (1, -32), (1, -32), (1, -32)]
    for dashed in (False, True):
        beats = [model.config_beat(0, 32)]
        if dashed:
            beats += [model.config_beat(8, 80), model.config_beat(9, 48), model.config_beat(4, 2)]
        beats += [model.vertex_beat(0, 0, first=True),
                  model.vertex_beat(1, 0, last=True, path_end=True)]
        result = model.run(beats)
        tally.check("zero-length segment %s" % ("dashed" if dashed else "solid"),
                    model.direction(1, 0).length == 0 and result.vertices == expected,
                    str(result.vertices))

    point = model.dash_point((0, 0), (160, 0), (0, 16383), 159, 1)
    tally.check("dash point rounding", point == (1, 0), str(point))


def main(argv):
    global model
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "stk_model.py"))
    options = parser.parse_args(argv[1:])
    spec = importlib.util.spec_from_file_location("stk_model", options.model)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)

    tally = Tally()
    test_tables(tally)
    test_direction(tally)
    test_joins(tally)
    test_walk_and_packing(tally)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
