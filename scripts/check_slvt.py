#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : share of SLVT cells among placed standard cells
# ============================================================================

import argparse
import fnmatch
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
        cells.append((name, master))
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


# Spare cells are counted apart from the design's, and the share is judged
# both with and without them
def split_spares(cells, pattern, path):
    spares = [master for name, master in cells if fnmatch.fnmatchcase(name, pattern)]
    design = [master for name, master in cells if not fnmatch.fnmatchcase(name, pattern)]
    if not spares:
        raise CheckError(f"no cell of {path} matches the spare pattern '{pattern}'")
    return design, spares


def judge(label, path, logic, slvt, target):
    share = 100.0 * slvt / logic
    faults = []
    if share > LIMIT:
        faults.append(f"{TAG}: FAIL share {share:.2f}% of {path} {label} above {LIMIT:.0f}%")
    if target is not None and share > target:
        faults.append(f"{TAG}: FAIL share {share:.2f}% of {path} {label} above the {target:g}% target")
    return faults


def report_spares(rows, pattern, target):
    target_title = f" {'target':>6}" if target is not None else ""
    print(f"{'source':<12} {'cells':>8} {'SLVT':>8} {'share':>7} {'limit':>6}{target_title} {'macros etc.':>11}")
    failures = []
    for source, path, (design, spares), other in rows:
        whole = count(design + spares)
        own = count(design)
        spare_cells, spare_slvt, _ = count(spares)
        for title, (logic, slvt, _), judged in ((source, whole, True), ("  design", own, True),
                                                 ("  spares", (spare_cells, spare_slvt, 0), False)):
            share = 100.0 * slvt / logic if logic else 0.0
            columns = f" {LIMIT:>5.0f}%" + (f" {target:>5g}%" if target is not None else "") if judged else ""
            print(f"{title:<12} {logic:>8} {slvt:>8} {share:>6.2f}%{columns}"
                  + (f" {other:>11}" if title == source else ""))
        failures += judge(f"with its {spare_cells} spare cells", path, *whole[:2], target)
        failures += judge(f"without its {spare_cells} spare cells", path, *own[:2], target)
        print(f"{TAG}: {source} holds {spare_cells} spare cells matching '{pattern}', {spare_slvt} of them SLVT")
    for line in failures:
        print(line)
    if failures:
        sys.exit(FOUND)
    print(f"{TAG}: PASS" + (f" within the {target:g}% target" if target is not None else "")
          + " with and without the spare cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="")
    parser.add_argument("--netlist", default="")
    parser.add_argument("--target", type=float, default=None)
    parser.add_argument("--spares", default="")
    arguments = parser.parse_args()
    target = arguments.target

    rows = []
    spare_rows = []
    try:
        if not arguments.def_file and not arguments.netlist:
            raise CheckError("give --def, --netlist or both")
        if arguments.def_file:
            placed, unplaced = def_cells(arguments.def_file)
            if unplaced:
                raise CheckError(f"{unplaced} components of {arguments.def_file} are not placed")
            rows.append(("placed DEF", arguments.def_file, *count([master for _, master in placed])))
            if arguments.spares:
                spare_rows.append(("placed DEF", arguments.def_file,
                                   split_spares(placed, arguments.spares, arguments.def_file), rows[-1][4]))
        if arguments.netlist:
            instances = Netlist(arguments.netlist).instances()
            masters = [cell for cell, _, _ in instances]
            rows.append(("netlist", arguments.netlist, *count(masters)))
            if arguments.spares:
                spare_rows.append(("netlist", arguments.netlist,
                                   split_spares([(name, cell) for cell, name, _ in instances], arguments.spares,
                                                arguments.netlist), rows[-1][4]))
        for source, path, logic, slvt, other in rows:
            if logic == 0:
                raise CheckError(f"no standard cells in {path}")
        if target is not None and not 0 < target <= LIMIT:
            raise CheckError(f"target {target:g}% is not between 0 and the {LIMIT:.0f}% limit")
        for source, path, (design, spares), other in spare_rows:
            if count(design)[0] == 0:
                raise CheckError(f"no standard cells of the design in {path}")
    except CheckError as error:
        give_up(TAG, error)

    if arguments.spares:
        report_spares(spare_rows, arguments.spares, target)
        return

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
