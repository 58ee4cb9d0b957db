#!/usr/bin/env python3
# ============================================================================
# bad_sram_slew.py   SPEF with one SRAM address net made slow
# ============================================================================
"""Copy a SPEF and scale the resistance and capacitance of exactly one net,
the net of the first SRAM addr0[0] pin found, so that check_sram_slew.tcl
must report that one pin over its limit.

Usage: bad_sram_slew.py GOOD.spef BAD.spef
"""

import re
import sys

SCALE = 400.0


def main():
    good, bad = sys.argv[1], sys.argv[2]
    with open(good) as handle:
        lines = handle.read().split("\n")

    # Name map: index to name
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            match = re.match(r"^(\*\d+)\s+(\S+)$", line)
            if match:
                names[match.group(1)] = match.group(2)
            elif line.startswith("*") and not line.startswith("*NAME_MAP"):
                in_map = False

    def resolve(token):
        return names.get(token, token)

    # The D_NET whose connections hold an SRAM addr0[0] pin
    target = None
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        match = re.match(r"^\*I\s+(\S+?):(\S+)\s+I", line)
        if start is not None and match:
            inst = resolve(match.group(1))
            pin = match.group(2).replace("\\", "")
            if inst.endswith("u_macro") and pin == "addr0[0]":
                target = start
                break
    if target is None:
        sys.exit("bad_sram_slew: no net of an SRAM addr0[0] pin in " + good)

    section = None
    scaled = 0
    for number in range(target, len(lines)):
        line = lines[number]
        if number > target and line.startswith("*END"):
            break
        if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = "%g" % (float(fields[-1]) * SCALE)
            lines[number] = " ".join(fields)
            scaled += 1
    if scaled == 0:
        sys.exit("bad_sram_slew: the net holds no capacitance or resistance")

    with open(bad, "w") as handle:
        handle.write("\n".join(lines))
    print("bad_sram_slew: net %s scaled by %g in %d lines"
          % (lines[target].split()[1], SCALE, scaled))


if __name__ == "__main__":
    main()
