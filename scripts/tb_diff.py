#!/usr/bin/env python3
# ============================================================================
# tb_diff.py : a later release's testbench against release 1.1's
# ============================================================================

import argparse
import difflib
import os
import re
import sys

TAG = "tb diff"
FIXED = ["sfu_tb.sv", "fakeram_256x64.v"]
IDCODE_LINE = re.compile(r"^(\s*localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h)([0-9A-Fa-f_]+)(\s*;\s*)$")


def give_up(message):
    print(f"{TAG}: FAIL cannot run: {message}")
    sys.exit(2)


def bench_files(folder):
    if not os.path.isdir(folder):
        give_up(f"no folder {folder}")
    names = [name for name in FIXED if os.path.isfile(os.path.join(folder, name))]
    missing = sorted(set(FIXED) - set(names))
    if missing:
        give_up(f"no {', '.join(missing)} in {folder}")
    headers = sorted(name for name in os.listdir(folder)
                     if name.startswith("sfu_tb_") and name.endswith(".svh"))
    if not headers:
        give_up(f"no sfu_tb_*.svh in {folder}")
    cells = os.path.join(folder, "cells")
    if not os.path.isdir(cells):
        give_up(f"no cells folder in {folder}")
    models = sorted(os.path.join("cells", name) for name in os.listdir(cells)
                    if os.path.isfile(os.path.join(cells, name)))
    if not models:
        give_up(f"no cell model in {cells}")
    return set(names + headers + models)


def read_lines(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("utf-8", "surrogateescape").splitlines(keepends=True)
    except OSError as error:
        give_up(f"cannot read {path}: {error}")


def idcode_value(line):
    match = IDCODE_LINE.match(line)
    return (match.group(1), int(match.group(2).replace("_", ""), 16), match.group(3)) if match else None


# A pair is allowed when both lines declare the IDCODE in the same words
# and the new one holds the expected value
def idcode_pair(old, new, expected):
    before, after = idcode_value(old), idcode_value(new)
    if not before or not after or after[1] != expected:
        return False
    return before[0] == after[0] and before[2] == after[2] and before[1] != after[1]


def show(line):
    return "(none)" if line is None else line.rstrip("\r\n") + ("" if line.endswith("\n") else "  [no newline]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release 1.1's patched testbench folder")
    parser.add_argument("new", help="the later release's patched testbench folder")
    parser.add_argument("--idcode", required=True, help="the later release's IDCODE, for example 0x45F75001")
    arguments = parser.parse_args()

    try:
        expected = int(arguments.idcode, 16)
    except ValueError:
        give_up(f"IDCODE {arguments.idcode} is not hexadecimal")

    old_files = bench_files(arguments.old)
    new_files = bench_files(arguments.new)

    differences = 0
    refused = []
    idcode_changes = 0
    for name in sorted(old_files ^ new_files):
        side = "release 1.1" if name in old_files else "the later release"
        print(f"{name}: only in {side}'s testbench")
        differences += 1
        refused.append(name)

    for name in sorted(old_files & new_files):
        old = read_lines(os.path.join(arguments.old, name))
        new = read_lines(os.path.join(arguments.new, name))
        matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
        for kind, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if kind == "equal":
                continue
            for offset in range(max(old_end - old_start, new_end - new_start)):
                old_line = old[old_start + offset] if old_start + offset < old_end else None
                new_line = new[new_start + offset] if new_start + offset < new_end else None
                old_number = old_start + offset + 1 if old_line is not None else "-"
                new_number = new_start + offset + 1 if new_line is not None else "-"
                allowed = old_line is not None and new_line is not None and idcode_pair(old_line, new_line, expected)
                differences += 1
                print(f"{name}:{old_number}:{new_number} {'IDCODE' if allowed else 'not allowed'}")
                print(f"  < {show(old_line)}")
                print(f"  > {show(new_line)}")
                if allowed:
                    idcode_changes += 1
                else:
                    refused.append(f"{name}:{new_number}")

    if refused:
        print(f"{TAG}: FAIL {len(refused)} of {differences} differences not allowed, first at {refused[0]}")
        sys.exit(1)
    if idcode_changes != 1:
        print(f"{TAG}: FAIL the IDCODE changes in {idcode_changes} lines, not in exactly one "
              f"to 0x{expected:08X}")
        sys.exit(1)
    print(f"{TAG}: PASS {len(new_files)} files, 1 line differs, the IDCODE 0x{expected:08X}")


if __name__ == "__main__":
    main()
