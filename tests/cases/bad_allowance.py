#!/usr/bin/env python3
# ============================================================================
# bad_allowance.py   case copy with one cycle less per window
# ============================================================================
"""Copy a test vector case and lower by one cycle the allowance of the last
beat of every window of subpaths behind other work (mark 6), so that a
window which keeps exactly to its allowance must fail.

Usage: bad_allowance.py CASE_DIR NAME OUT_DIR
"""

import os
import shutil
import sys

MARK_BEHIND = 6
SUFFIXES = (".in", ".out", ".lat", ".cyc", ".arc", ".cnt")


def main():
    case_dir, name, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    for suffix in SUFFIXES:
        shutil.copyfile(os.path.join(case_dir, name + suffix), os.path.join(out_dir, name + suffix))

    with open(os.path.join(case_dir, name + ".cyc")) as handle:
        rows = [int(line, 16) for line in handle.read().split()]
    marks = [row >> 36 for row in rows]

    # Last beat of each window
    lowered = []
    for index, mark in enumerate(marks):
        following = marks[index + 1] if index + 1 < len(marks) else None
        if mark == MARK_BEHIND and following != MARK_BEHIND:
            if rows[index] & 0xFFFF == 0:
                raise ValueError("beat %d of %s has no cycle to take away" % (index, name))
            rows[index] -= 1
            lowered.append(index)
    if not lowered:
        raise ValueError("%s has no window of mark %d" % (name, MARK_BEHIND))

    with open(os.path.join(out_dir, name + ".cyc"), "w") as handle:
        for row in rows:
            handle.write("%010x\n" % row)
    print("%s: one cycle less at beats %s" % (name, ", ".join(str(index) for index in lowered)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
