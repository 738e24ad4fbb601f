#!/usr/bin/env python3
# ============================================================================
# check_xprop.py : control outputs known after reset, in four states
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_netlist import FOUND, CheckError, Netlist, bench_verdict, give_up, simulate

TAG = "xprop check"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        if arguments.case:
            netlist.apply_edits(arguments.case)
        copy = os.path.join(arguments.work, "netlist.v")
        netlist.write(copy)
        log = os.path.join(arguments.work, "reset.log")
        status, output = simulate("sfu_nl_tb", [arguments.bench, arguments.cells, arguments.macro_model, copy],
                                  ["+test=reset"], log, arguments.timeout)
        passed = bench_verdict("sfu_nl_tb", status, output, log)
        samples = re.search(r"control outputs known at (\d+) clk samples", output)
        traffic = re.search(r"(\d+) quads granted, (\d+) and (\d+) beats", output)
        if passed and not (samples and traffic):
            raise CheckError(f"the bench passed without reporting its samples and beats (log {log})")
    except CheckError as error:
        give_up(TAG, error)

    notes = re.findall(r"^nl \[\w+\].*$", output, re.M)
    faults = re.findall(r"^NL FAIL \[\w+\].*$", output, re.M)
    for line in notes + faults[:8]:
        print(f"    {line}")
    if len(faults) > 8:
        print(f"    ... {len(faults) - 8} more in {log}")
    if not passed:
        unknown = sorted({name for line in faults
                          for name, value in re.findall(r"(op_ready|rd_grant|wb_valid|tdo)(?: is)? ([01xz]+)", line)
                          if re.search(r"[xz]", value)})
        print(f"{TAG}: FAIL a control output was unknown after reset, not low during it, or the instructions "
              f"after it were not all granted and written back (unknown: {', '.join(unknown) or 'none'}; log {log})")
        sys.exit(FOUND)
    print(f"{TAG}: PASS op_ready, rd_grant[3:0], wb_valid[1:0] and tdo known over {samples.group(1)} clk samples "
          f"after rst_n and trst_n, idle and with {traffic.group(1)} quads granted and {traffic.group(2)} and "
          f"{traffic.group(3)} beats written back on ports 0 and 1")


if __name__ == "__main__":
    main()
