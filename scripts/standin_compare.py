#!/usr/bin/env python3
# ============================================================================
# standin_compare.py : port group slack, block against stand-in top
# ============================================================================
"""Usage: standin_compare.py OUTPUT BLOCK REFERENCE MEAN [BLOCK REFERENCE MEAN ...]

Each triple is one mode at one corner, as scripts/standin_top.tcl writes it:
the block alone, the stand-in top with its flops at the block's reference
register (the views' own error) and with its flops on a derated tree of the
block's mean depth. Writes the worst setup and hold slack of every port group
in the three, with the differences. Exits 1 when a file is missing or
unreadable, when the files of a triple differ in mode, corner or kind, or when
a group has a path on one side only.
"""

import re
import sys

GROUPS = ["rd_data", "sequencer", "writeback", "scan_in", "scan_out", "tap_in", "tap_out"]
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    print(f"standin compare: {message}", file=sys.stderr)
    sys.exit(1)


def number(value, where):
    try:
        return float(value)
    except ValueError:
        fail(f"{where}: '{value}' is not a number")


def read_results(path, step, frame=None):
    try:
        with open(path, encoding="utf-8") as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    headings = [line[2:].split() for line in lines if re.fullmatch(r"# (block|top) \S+ \S+", line)]
    if len(headings) != 1 or headings[0][0] != step:
        fail(f"{path} is not a {step} result")
    heading = headings[0]
    slacks = {}
    arrivals = {}
    for count, line in enumerate(lines, start=1):
        if line.startswith("#"):
            continue
        where = f"{path}:{count}"
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{where}: cannot read '{line}'")
        name, key, value, detail = fields[:4]
        if name in GROUPS and key in SIDES:
            slacks[(name, key)] = None if value == "none" else number(value, where)
        elif name.endswith("arrival"):
            arrivals[(name, key)] = number(value, where)
            if frame and name.startswith("standin") and detail != frame:
                fail(f"{where}: the stand-in flops are in the {detail} frame, not {frame}")
        else:
            fail(f"{where}: unknown entry '{name} {key}'")
    for group in GROUPS:
        for side in SIDES:
            if (group, side) not in slacks:
                fail(f"{path} has no {SIDES[side]} figure of {group}")
    return (heading[1], heading[2]), slacks, arrivals


def cell(value):
    return f"{'none':>8}" if value is None else f"{value:8.1f}"


def difference(first, second):
    return f"{'-':>7}" if first is None else f"{second - first:+7.1f}"


def main():
    if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
        fail("usage: standin_compare.py OUTPUT BLOCK REFERENCE MEAN [BLOCK REFERENCE MEAN ...]")
    header = (f"{'mode':6} {'cor':3} {'group':10} {'check':6} {'block':>8} {'views':>8} {'top':>8}"
              f" {'v-b':>7} {'t-v':>7}")
    rows = [header]
    files = sys.argv[2:]
    for index in range(0, len(files), 3):
        key, block, arrivals = read_results(files[index], "block")
        reference_key, views, reference = read_results(files[index + 1], "top", "reference")
        mean_key, top, mean = read_results(files[index + 2], "top", "mean")
        if not key == reference_key == mean_key:
            fail(f"{files[index]}, {files[index + 1]} and {files[index + 2]} are not of one mode and corner")
        mode, corner = key
        for clock in ("clk", "tck"):
            try:
                rows.append(
                    f"# {mode} {corner} {clock}: block mean {arrivals[('mean_arrival', clock)]:.1f}, "
                    f"reference {arrivals[('reference_early_arrival', clock)]:.1f} to "
                    f"{arrivals[('reference_late_arrival', clock)]:.1f}, stand-in on the mean "
                    f"{mean[('standin_early_arrival', clock)]:.1f} to {mean[('standin_late_arrival', clock)]:.1f} ps")
            except KeyError as missing:
                fail(f"no arrival {missing} of {clock} at {mode} {corner}")
        for group in GROUPS:
            for side, check in SIDES.items():
                alone, own, placed = block[(group, side)], views[(group, side)], top[(group, side)]
                if len({value is None for value in (alone, own, placed)}) != 1:
                    fail(f"{group} {check} at {mode} {corner} has a path on one side only")
                rows.append(f"{mode:6} {corner:3} {group:10} {check:6} {cell(alone)} {cell(own)} {cell(placed)}"
                            f" {difference(alone, own)} {difference(own, placed)}")
    with open(sys.argv[1], "w", encoding="utf-8") as table:
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
