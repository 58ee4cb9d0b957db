#!/usr/bin/env python3
# ============================================================================
# stk_turn_tables.py   turn angle and arc bound table generator
# ============================================================================

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import stk_model  # noqa: E402

# Angles are counted in 2^15 units per turn, so a half turn is 16384
TURN = 1 << 15
UNIT = 2 * math.pi / TURN
HALF = TURN // 2
ATAN_BITS = 6
ZONE_BITS = 7

# The reach is counted in steps of 16 units and rounded up. 1 / theta is
# rounded up to one of two ten-bit mantissas, those of classes 8 and 7,
# shifted by -2 to 2, so that the multiplier takes a constant of two. The
# product of the two is never below the true number of steps.
REACH_SHIFT = 4
SHIFT = 20
MANTISSA_BITS = 10

# Error of the turn between two segment angles, in units. An angle comes
# from an eight-bit quotient of the normalized sides, each truncated to 13
# bits, and from the table interpolated half a quotient step above it. Over
# every pair of truncated sides it lies between 11.94 below and 10.99 above
# the true angle, so a difference of two is within 23.9.
TURN_ERROR = 24

# Each of the generator's normals lies within 1.8e-4 rad of its segment's
# direction and has a length between 16380.3 and 16387.5, so n.m / 2^28 is
# between 0.9995 and 1.00045 of the cosine of a turn that is within 4e-4 rad
# of the true one. The floor of the dot product and the rounded table cosine
# lose 1.5 more.
NORMAL_ERROR = 4e-4
SCALE_LOW = 0.9995
SCALE_HIGH = 1.00045
COSINE_LOSS = 1.5 / 16384


def atan_entry(index):
    return int(math.floor(math.atan(index / (1 << ATAN_BITS)) / UNIT + 0.5))


def upper_turn(turn):
    """Largest turn, in units, below which the generator can still take a
    point for a measured turn of turn units, or None where it can take all
    56 places."""
    angle = min(math.pi, (turn + TURN_ERROR) * UNIT + NORMAL_ERROR)
    cosine = math.cos(angle)
    scale = SCALE_LOW if cosine >= 0 else SCALE_HIGH
    value = scale * cosine - COSINE_LOSS
    if value <= -1:
        return None
    return math.acos(min(1.0, value)) / UNIT


def margins():
    zones = 1 << ZONE_BITS
    width = HALF // zones
    table = []
    reversal = None
    for zone in range(zones):
        worst = 0.0
        for turn in range(zone * width, (zone + 1) * width + 1):
            limit = upper_turn(turn)
            if limit is None:
                if reversal is None:
                    reversal = turn
                continue
            worst = max(worst, limit - turn)
        table.append(int(math.ceil(worst)))
    return table, reversal


def near_reversal():
    """Turn, in units, from which the generator takes at least the last
    place below a half turn less one in every class. Joins from there are
    counted with that place and resolved by the generator's verdict."""
    start = 0
    for arc_class in range(stk_model.ARC_CLASSES):
        cosine = stk_model.ARC_COS[arc_class][arc_limit(arc_class) - 1]
        turn = HALF
        while turn > 0:
            angle = (turn - 1 - TURN_ERROR) * UNIT - NORMAL_ERROR
            if not cosine > SCALE_LOW * 16384 * math.cos(angle):
                break
            turn -= 1
        start = max(start, turn)
    return start


def reversal_dot(near):
    """Greatest dot product of the generator's normals, shifted by 14 bits,
    at a join whose measured turn is near or more."""
    angle = (near - TURN_ERROR) * UNIT - NORMAL_ERROR
    return math.floor(SCALE_LOW * 16384 * math.cos(angle))


def check_generator(near):
    """The generator gives windows with its verdict only up to this dot
    product, so its constant must follow the near-reversal turn."""
    dot = reversal_dot(near)
    with open(os.path.join(HERE, "..", "stk_join_cap.v")) as handle:
        source = handle.read()
    if "s2_dots <= -19'sd%d;" % -dot not in source:
        raise ValueError("rtl/stk_join_cap.v must give verdict windows up to a dot product of %d" % dot)


def exact_inverse(arc_class):
    step = stk_model.arc_theta(arc_class) / UNIT
    return int(math.ceil((1 << SHIFT) / step))


def mantissa(arc_class):
    value = exact_inverse(arc_class)
    shift = max(0, value.bit_length() - MANTISSA_BITS)
    return -(-value >> shift)


MANTISSAS = (mantissa(8), mantissa(7))


def inverse(arc_class):
    """1 / theta in 2^-20 steps a unit, as the choice of mantissa and its
    left shift plus two"""
    value = exact_inverse(arc_class)
    choices = []
    for wide, base in ((1, MANTISSAS[0]), (0, MANTISSAS[1])):
        for shift in range(5):
            if (base << shift) >= (value << 2):
                choices.append(((base << shift), wide, shift))
                break
    best = min(choices)
    return best[1], best[2]


def first_step(arc_class):
    """least reach, in steps of 16 units, of one arc step"""
    wide, shift = inverse(arc_class)
    base = MANTISSAS[0] if wide else MANTISSAS[1]
    return -(-(1 << (SHIFT - REACH_SHIFT + 2)) // (base << shift))


def arc_limit(arc_class):
    return sum(1 for k in range(1, stk_model.ARC_STEPS + 1)
               if k * stk_model.arc_theta(arc_class) < math.pi)


def main():
    slope_bits = atan_entry(1).bit_length()
    margin, reversal = margins()
    near = near_reversal()
    if near > reversal:
        raise ValueError("the near-reversal turn %d lies above the reversal %d" % (near, reversal))
    check_generator(near)
    lines = [
        "// " + "=" * 76,
        "// stk_turn_table.v   turn angle and arc bound constants",
        "// " + "=" * 76,
        "// Generated by rtl/gen/stk_turn_tables.py, edit the script and rerun it.",
        "",
        "module stk_turn_table (",
        "    input  wire [%d:0]  atan_index," % (ATAN_BITS - 1),
        "    input  wire [14:0] turn,",
        "    input  wire [3:0]  arc_class,",
        "    output reg  [12:0] atan_base,",
        "    output reg  [%d:0]  atan_slope," % (slope_bits - 1),
        "    output reg  [7:0]  margin,",
        "    output wire        near,",
        "    output wire [%d:0]  mantissa," % (MANTISSA_BITS - 1),
        "    output reg  [2:0]  exponent,",
        "    output reg  [5:0]  limit,",
        "    output reg  [9:0]  first_step",
        ");",
        "",
        "    // Joins from here are resolved by the generator, which can take all",
        "    // 56 places beyond %d" % reversal,
        "    assign near = turn >= 15'd%d;" % near,
        "",
        "    wire [6:0] zone = turn[14] ? 7'd127 : turn[13:7];",
        "",
        "    always @(*) begin",
        "        case (atan_index)",
    ]
    for index in range(1 << ATAN_BITS):
        base = atan_entry(index)
        slope = atan_entry(index + 1) - base
        lines.append("            %-8s {atan_base, atan_slope} = {13'd%d, %d'd%d};"
                     % ("%d'd%d:" % (ATAN_BITS, index), base, slope_bits, slope))
    lines += [
        "            default: {atan_base, atan_slope} = {13'd0, %d'd0};" % slope_bits,
        "        endcase",
        "    end",
        "",
        "    always @(*) begin",
        "        case (zone)",
    ]
    for zone, value in enumerate(margin):
        lines.append("            %-8s margin = 8'd%d;" % ("7'd%d:" % zone, value + (1 << REACH_SHIFT) - 1))
    lines += [
        "            default: margin = 8'd0;",
        "        endcase",
        "    end",
        "",
        "    reg wide;",
        "",
        "    assign mantissa = wide ? %d'd%d : %d'd%d;" % (MANTISSA_BITS, MANTISSAS[0], MANTISSA_BITS, MANTISSAS[1]),
        "",
        "    always @(*) begin",
        "        case (arc_class)",
    ]
    for arc_class in range(stk_model.ARC_CLASSES):
        lines.append("            %-8s {wide, exponent, limit} = {1'b%d, 3'd%d, 6'd%d};"
                     % (("4'd%d:" % arc_class,) + inverse(arc_class) + (arc_limit(arc_class),)))
    lines += [
        "            default: {wide, exponent, limit} = {1'b%d, 3'd%d, 6'd%d};"
        % (inverse(8) + (arc_limit(8),)),
        "        endcase",
        "    end",
        "",
        "    // least reach of one step, in steps of 16 units",
        "    always @(*) begin",
        "        case (arc_class)",
    ]
    for arc_class in range(stk_model.ARC_CLASSES):
        lines.append("            %-8s first_step = 10'd%d;" % ("4'd%d:" % arc_class, first_step(arc_class)))
    lines += [
        "            default: first_step = 10'd%d;" % first_step(8),
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    path = os.path.join(HERE, "..", "stk_turn_table.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
