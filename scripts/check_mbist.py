#!/usr/bin/env python3
# ============================================================================
# check_mbist.py : IDCODE, BYPASS and MBIST runs through the TAP
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_netlist import FOUND, CheckError, Netlist, bench_verdict, give_up, simulate

TAG = "mbist check"
MACROS = 8


def squeeze(text):
    return re.sub(r"[^A-Za-z0-9]", "", text)


# Macro m is table A of lane m/2 for even m and table B of lane (m-1)/2 for odd m
def macro_names(netlist):
    names = {}
    for cell, name, _ in netlist.cells_of(r"fakeram_256x64$"):
        match = re.search(r"lane\[(\d+)\].*table_([ab])\b", name)
        if not match:
            raise CheckError(f"macro {name} names no lane and table")
        index = 2 * int(match.group(1)) + (match.group(2) == "b")
        if index in names:
            raise CheckError(f"macros {names[index]} and {name} both read as macro {index}")
        names[index] = name
    if sorted(names) != list(range(MACROS)):
        raise CheckError(f"found macros {sorted(names)}, not 0 to {MACROS - 1}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--fault-macro", type=int, default=5)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    runs = []
    try:
        netlist = Netlist(arguments.netlist)
        if arguments.case:
            netlist.apply_edits(arguments.case)
        names = macro_names(netlist)
        if arguments.fault_macro not in names:
            raise CheckError(f"no macro {arguments.fault_macro}")
        fault_text = squeeze(names[arguments.fault_macro])
        matches = [name for name in names.values() if fault_text in squeeze(name)]
        if len(matches) != 1:
            raise CheckError(f"fault text {fault_text} matches {len(matches)} macros")

        copy = os.path.join(arguments.work, "netlist.v")
        netlist.write(copy)
        files = [arguments.bench, arguments.cells, arguments.macro_model, copy]
        plans = [("access", "IDCODE, BYPASS, MBIST with no fault", ["+test=access"]),
                 ("fault", f"MBIST with macro {arguments.fault_macro} faulty ({fault_text})",
                  ["+test=fault", f"+fault_macro={arguments.fault_macro}", f"+sram_fault={fault_text}"])]
        for name, title, plusargs in plans:
            log = os.path.join(arguments.work, f"{name}.log")
            status, output = simulate("sfu_nl_tb", files, plusargs, log, arguments.timeout)
            passed = bench_verdict("sfu_nl_tb", status, output, log)
            lines = re.findall(r"^(?:nl|NL FAIL) \[\w+\].*$", output, re.M)
            runs.append((title, passed, lines))
    except CheckError as error:
        give_up(TAG, error)

    # Report
    print(f"{'macro':>5}  instance")
    for index in range(MACROS):
        print(f"{index:>5}  {names[index]}")
    for title, passed, lines in runs:
        print(f"{TAG}: run '{title}': {'pass' if passed else 'FAIL'}")
        for line in lines:
            print(f"    {line}")
    failed = [title for title, passed, _ in runs if not passed]
    for title in failed:
        print(f"{TAG}: FAIL {title}")
    if failed:
        sys.exit(FOUND)
    print(f"{TAG}: PASS IDCODE 15f75001, BYPASS, MBIST clean and with macro {arguments.fault_macro} in fail bit "
          f"{arguments.fault_macro} alone")


if __name__ == "__main__":
    main()
