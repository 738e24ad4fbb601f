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
TABLES = 12
FAULT_RUNS = 4


def squeeze(text):
    return re.sub(r"[^A-Za-z0-9]", "", text)


# Table m is table A of lane m/2 for even m and table B of lane (m-1)/2 for odd m
def table_names(netlist):
    names = {}
    for cell, name, _ in netlist.cells_of(r"fakeram_256x64$"):
        match = re.search(r"lane\[(\d+)\].*table_([ab])\b", name)
        if not match:
            raise CheckError(f"macro {name} names no lane and table")
        index = 2 * int(match.group(1)) + (match.group(2) == "b")
        if index in names:
            raise CheckError(f"macros {names[index]} and {name} both read as table {index}")
        names[index] = name
    if sorted(names) != list(range(TABLES)):
        raise CheckError(f"found tables {sorted(names)}, not 0 to {TABLES - 1}")
    return names


# The model marks faulty every instance whose squeezed name contains one of
# the texts, so each text must find exactly one table
def fault_plusargs(names, tables, kind="sram_fault"):
    texts = []
    for index in tables:
        text = squeeze(names[index])
        matches = [other for other, name in names.items() if text in squeeze(name)]
        if matches != [index]:
            raise CheckError(f"fault text {text} finds tables {matches}, not {index} alone")
        texts.append(text)
    return [f"+{kind}={','.join(texts)}"]


def flags_text(mask):
    return format(mask, f"0{TABLES}b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    # Run b has a faulty model in every table whose index has bit b set, so
    # the four runs together place every fail flag
    plans = [("access", "IDCODE, BYPASS, MBIST with no fault", 0, ["+test=access"])]
    runs = []
    idcodes = set()
    try:
        netlist = Netlist(arguments.netlist)
        if arguments.case:
            netlist.apply_edits(arguments.case)
        names = table_names(netlist)
        for bit in range(FAULT_RUNS):
            tables = [index for index in range(TABLES) if index >> bit & 1]
            mask = sum(1 << index for index in tables)
            plusargs = ["+test=fault", f"+fault_tables={mask:03x}"] + fault_plusargs(names, tables)
            plans.append((f"fault{bit}", f"MBIST fault run {bit}, tables {' '.join(map(str, tables))}", mask, plusargs))

        # A coupling fault that only the descending element finds, in every
        # table, shows the March address order
        every = list(range(TABLES))
        plans.append(("coupling", "MBIST coupling fault, every table", (1 << TABLES) - 1,
                      ["+test=fault", f"+fault_tables={(1 << TABLES) - 1:03x}"]
                      + fault_plusargs(names, every, "sram_coupling")))

        copy = os.path.join(arguments.work, "netlist.v")
        netlist.write(copy)
        files = [arguments.bench, arguments.cells, arguments.macro_model, copy]
        for name, title, mask, plusargs in plans:
            log = os.path.join(arguments.work, f"{name}.log")
            status, output = simulate("sfu_nl_tb", files, plusargs, log, arguments.timeout)
            passed = bench_verdict("sfu_nl_tb", status, output, log)
            read = re.findall(r"MBIST status after \d+ reads: .* fail ([01x]{%d})" % TABLES, output)
            lines = re.findall(r"^(?:nl|NL FAIL) \[\w+\].*$", output, re.M)
            reasons = re.findall(r"^NL FAIL \[\w+\] [\d.]+ ns: (.*)$", output, re.M)
            idcodes.update(re.findall(r"IDCODE [\w ]+ ([0-9a-fx]{8})$", output, re.M))
            runs.append((title, mask, read[-1] if read else "-", passed, lines, reasons[0] if reasons else ""))
    except CheckError as error:
        give_up(TAG, error)

    # Report
    print(f"{'table':>5}  instance")
    for index in range(TABLES):
        print(f"{index:>5}  {names[index]}")
    print(f"{'run':<44}  {'expected fail':>13}  {'read fail':>13}  result")
    for title, mask, read, passed, _, _ in runs:
        print(f"{title:<44}  {flags_text(mask):>13}  {read:>13}  {'pass' if passed else 'FAIL'}")
    for title, _, _, passed, lines, _ in runs:
        print(f"{TAG}: run '{title}': {'pass' if passed else 'FAIL'}")
        for line in lines:
            print(f"    {line}")
    # The bench's first complaint goes on the verdict line, so that a test
    # case can tell an IDCODE mismatch from any other fault of the run
    failed = [(title, reason) for title, _, _, passed, _, reason in runs if not passed]
    for title, reason in failed:
        print(f"{TAG}: FAIL {title}" + (f": {reason}" if reason else ""))
    if failed:
        sys.exit(FOUND)
    if len(idcodes) != 1:
        give_up(TAG, CheckError(f"the runs read IDCODE {sorted(idcodes) or 'nowhere'}, not one value"))
    print(f"{TAG}: PASS IDCODE {idcodes.pop()}, BYPASS, MBIST clean, {FAULT_RUNS} fault runs each reading "
          f"exactly the flags of its faulty tables, and a coupling fault found in every table")


if __name__ == "__main__":
    main()
