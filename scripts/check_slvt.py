#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells among placed standard cells
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_netlist import FOUND, CheckError, Netlist, give_up, read_text

TAG = "slvt check"
LIMIT = 25.0
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
# Tap, fill and decap cells carry no logic and come in every flavour
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)


def def_cells(path):
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no COMPONENTS section")
    stated = int(section.group(1))
    cells = []
    unplaced = 0
    for name, master, rest in COMPONENT.findall(section.group(2)):
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest):
            unplaced += 1
            continue
        cells.append(master)
    if len(cells) + unplaced != stated:
        raise CheckError(f"{path} states {stated} components, {len(cells) + unplaced} were read")
    return cells, unplaced


def count(masters):
    logic = slvt = other = 0
    for master in masters:
        match = STANDARD.match(master)
        if not match:
            other += 1
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        logic += 1
        slvt += match.group(2) == "SL"
    return logic, slvt, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--target", type=float, default=None)
    arguments = parser.parse_args()
    target = arguments.target

    rows = []
    try:
        if not arguments.def_file and not arguments.netlist:
            raise CheckError("give --def, --netlist or both")
        if arguments.def_file:
            masters, unplaced = def_cells(arguments.def_file)
            if unplaced:
                raise CheckError(f"{unplaced} components of {arguments.def_file} are not placed")
            rows.append(("placed DEF", arguments.def_file, *count(masters)))
        if arguments.netlist:
            masters = [cell for cell, _, _ in Netlist(arguments.netlist).instances()]
            rows.append(("netlist", arguments.netlist, *count(masters)))
        for source, path, logic, slvt, other in rows:
            if logic == 0:
                raise CheckError(f"no standard cells in {path}")
        if target is not None and not 0 < target <= LIMIT:
            raise CheckError(f"target {target:g}% is not between 0 and the {LIMIT:.0f}% limit")
    except CheckError as error:
        give_up(TAG, error)

    # Own target beside the limit
    target_title = f" {'target':>6}" if target is not None else ""
    print(f"{'source':<12} {'cells':>8} {'SLVT':>8} {'share':>7} {'limit':>6}{target_title} {'macros etc.':>11}")
    failures = 0
    for source, path, logic, slvt, other in rows:
        share = 100.0 * slvt / logic
        target_column = f" {target:>5g}%" if target is not None else ""
        print(f"{source:<12} {logic:>8} {slvt:>8} {share:>6.2f}% {LIMIT:>5.0f}%{target_column} {other:>11}")
        if share > LIMIT:
            print(f"{TAG}: FAIL share {share:.2f}% of {path} above {LIMIT:.0f}%")
            failures += 1
        if target is not None and share > target:
            print(f"{TAG}: FAIL share {share:.2f}% of {path} above the {target:g}% target")
            failures += 1
    if failures:
        sys.exit(FOUND)
    print(f"{TAG}: PASS" + (f" within the {target:g}% target" if target is not None else ""))


if __name__ == "__main__":
    main()
