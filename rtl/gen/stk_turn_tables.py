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
SIDE_BITS = 13
DIVIDER_BITS = 8
QUOTIENT_BITS = DIVIDER_BITS + 1
ATAN_BITS = 6
ZONE_BITS = 7

# The reach is counted in steps of 4 units and rounded up. 1 / theta is
# rounded up to a ten-bit mantissa of each class, shifted by 0 to 4, so that
# the product of the two is never below the true number of steps.
REACH_SHIFT = 2
SHIFT = 22
MANTISSA_BITS = 10

# Over every segment vector, each of the generator's normals lies within
# 1.51e-4 rad of its segment's direction and has a length between 16380.8
# and 16387.8, so n.m / 2^28 is between 0.9995 and 1.00047 of the cosine of
# a turn that is within 4e-4 rad of the true one. The floor of the dot
# product and the rounded table cosine lose 1.5 more.
NORMAL_ERROR = 4e-4
SCALE_LOW = 0.9995
SCALE_HIGH = 1.00047
COSINE_LOSS = 1.5 / 16384


def atan_entry(index):
    return int(math.floor(math.atan(index / (1 << ATAN_BITS)) / UNIT + 0.5))


def segment_angle(quotient):
    """Angle in units of a quotient, read from the table half a quotient
    step above it and rounded to the unit"""
    fraction_bits = QUOTIENT_BITS - ATAN_BITS
    index = quotient >> fraction_bits
    fraction = quotient & ((1 << fraction_bits) - 1)
    base = atan_entry(index)
    slope = atan_entry(index + 1) - base
    drop = fraction_bits + 1
    value = (base << (fraction_bits + 1)) + slope * (2 * fraction + 1)
    return (value + (1 << (drop - 1))) >> drop


def angle_error():
    """Largest distance in units between the angle of a quotient and the
    true angle of any pair of sides that gives it. The first quotient bit
    compares twice the minor side with the major. Its remainder and the
    major side are then normalized to 16 bits and truncated to 13, and the
    divider gives the other bits. A remainder equal to the major side gives
    the divider's largest quotient."""
    drop = 16 - SIDE_BITS
    top = (1 << DIVIDER_BITS) - 1
    low = [2.0] * (top + 1)
    high = [0.0] * (top + 1)
    for major in range(1 << (SIDE_BITS - 1), 1 << SIDE_BITS):
        major_low = major << drop
        major_high = major_low + (1 << drop) - 1
        for quotient in range(top + 1):
            rest_first = -(-(quotient * major) >> DIVIDER_BITS)
            rest_last = min(major, ((quotient + 1) * major - 1) >> DIVIDER_BITS)
            if quotient == top:
                rest_last = major
            if rest_first > rest_last:
                continue
            low[quotient] = min(low[quotient], (rest_first << drop) / major_high)
            high[quotient] = max(high[quotient],
                                 min(1.0, ((rest_last << drop) + (1 << drop) - 1) / major_low))
    worst = 0.0
    for head in range(2):
        for quotient in range(top + 1):
            angle = segment_angle((head << DIVIDER_BITS) + quotient)
            worst = max(worst, angle - math.atan((head + low[quotient]) / 2) / UNIT,
                        math.atan((head + high[quotient]) / 2) / UNIT - angle)
    return worst


# The turn is the difference of two segment angles
TURN_ERROR = 2 * angle_error()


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


def inverse(arc_class):
    """1 / theta in 2^-SHIFT steps a unit, as a mantissa rounded up and its
    left shift"""
    step = stk_model.arc_theta(arc_class) / UNIT
    for shift in range(5):
        value = int(math.ceil((1 << (SHIFT - shift)) / step))
        if value < (1 << MANTISSA_BITS):
            return value, shift
    raise ValueError("no mantissa for class %d" % arc_class)


def first_step(arc_class):
    """least reach, in steps of 4 units, of one arc step"""
    value, shift = inverse(arc_class)
    return -(-(1 << (SHIFT - REACH_SHIFT)) // (value << shift))


def arc_limit(arc_class):
    return sum(1 for k in range(1, stk_model.ARC_STEPS + 1)
               if k * stk_model.arc_theta(arc_class) < math.pi)


def main():
    base_bits = max(atan_entry(index) for index in range(1 << ATAN_BITS)).bit_length()
    slope_bits = atan_entry(1).bit_length()
    margin, reversal = margins()
    near = near_reversal()
    if near > reversal:
        raise ValueError("the near-reversal turn %d lies above the reversal %d" % (near, reversal))
    zone_width = HALF >> ZONE_BITS
    if max(turn + margin[turn // zone_width] + (1 << REACH_SHIFT) - 1 for turn in range(near)) >= HALF:
        raise ValueError("a reach below the near-reversal turn exceeds 14 bits")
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
        "    output reg  %-6s atan_base," % ("[%d:0]" % (base_bits - 1)),
        "    output reg  %-6s atan_slope," % ("[%d:0]" % (slope_bits - 1)),
        "    output reg  [7:0]  margin,",
        "    output wire        near,",
        "    output reg  %-6s mantissa," % ("[%d:0]" % (MANTISSA_BITS - 1)),
        "    output reg  [2:0]  exponent,",
        "    output reg  [5:0]  limit,",
        "    output reg  %-6s first_step" % ("[%d:0]" % (13 - REACH_SHIFT)),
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
        lines.append("            %-8s {atan_base, atan_slope} = {%d'd%d, %d'd%d};"
                     % ("%d'd%d:" % (ATAN_BITS, index), base_bits, base, slope_bits, slope))
    lines += [
        "            default: {atan_base, atan_slope} = {%d'd0, %d'd0};" % (base_bits, slope_bits),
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
        "    always @(*) begin",
        "        case (arc_class)",
    ]
    for arc_class in range(stk_model.ARC_CLASSES):
        value, shift = inverse(arc_class)
        lines.append("            %-8s {mantissa, exponent, limit} = {%d'd%d, 3'd%d, 6'd%d};"
                     % ("4'd%d:" % arc_class, MANTISSA_BITS, value, shift, arc_limit(arc_class)))
    value, shift = inverse(stk_model.ARC_CLASSES - 1)
    lines += [
        "            default: {mantissa, exponent, limit} = {%d'd%d, 3'd%d, 6'd%d};"
        % (MANTISSA_BITS, value, shift, arc_limit(stk_model.ARC_CLASSES - 1)),
        "        endcase",
        "    end",
        "",
        "    // least reach of one step, in steps of 4 units",
        "    always @(*) begin",
        "        case (arc_class)",
    ]
    for arc_class in range(stk_model.ARC_CLASSES):
        lines.append("            %-8s first_step = %d'd%d;" % ("4'd%d:" % arc_class, 14 - REACH_SHIFT, first_step(arc_class)))
    lines += [
        "            default: first_step = %d'd%d;" % (14 - REACH_SHIFT, first_step(stk_model.ARC_CLASSES - 1)),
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
