#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan chain lengths, lockups and shift simulation
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_netlist import CANNOT_RUN, FOUND, CheckError, Netlist, bench_verdict, give_up, plain, read_text, simulate

TAG = "scan check"
CHAINS = 16
SPREAD_LIMIT = 2.0
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] registers (\d+) lockups (\d+) (complete|BROKEN)$")
REGISTER = re.compile(r"^\s+(\d+) (\S+)\s+(\S+)\s+([01]) ([01])$")
LOCKUP = re.compile(r"^\s+lockup (\S+)\s+(\S+)$")


# ----------------------------------------------------------------------------
# Chain definition
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path, "scan chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        register = REGISTER.match(line)
        lockup = LOCKUP.match(line)
        if header:
            index = int(header.group(1))
            if int(header.group(2)) != index or int(header.group(3)) != index or index in chains:
                raise CheckError(f"{path}:{number}: chain {index} is named twice or joins other ports")
            current = {"index": index, "registers": [], "lockups": [], "ends_on_lockup": False,
                       "stated": (int(header.group(4)), int(header.group(5))), "complete": header.group(6) == "complete"}
            chains[index] = current
        elif current is not None and register:
            position, name, cell, before, after = register.groups()
            if int(position) != len(current["registers"]) + 1:
                raise CheckError(f"{path}:{number}: register position {position} out of order")
            current["registers"].append((plain(name), cell, int(before) + int(after)))
            current["ends_on_lockup"] = False
        elif current is not None and lockup:
            current["lockups"].append((plain(lockup.group(1)), lockup.group(2)))
            current["ends_on_lockup"] = True
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} defines chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return [chains[index] for index in range(CHAINS)]


def chain_faults(chains):
    faults = []
    for chain in chains:
        index = chain["index"]
        registers = chain["registers"]
        if not chain["complete"]:
            faults.append(f"chain {index} is marked broken")
        if chain["stated"] != (len(registers), len(chain["lockups"])):
            faults.append(f"chain {index} states {chain['stated']} registers and lockups, lists "
                          f"{len(registers)} and {len(chain['lockups'])}")
        if not registers:
            faults.append(f"chain {index} has no register")
            continue
        parities = {total % 2 for _, _, total in registers}
        if len(parities) != 1:
            faults.append(f"chain {index} gives registers different inversion totals")
        chain["parity"] = parities.pop()
        if not chain["ends_on_lockup"]:
            faults.append(f"lockup: chain {index} has no lockup latch between its last register and scan_out[{index}]")
        for name, cell in chain["lockups"]:
            if not cell.startswith("DLL"):
                faults.append(f"lockup: {name} in chain {index} is a {cell}, not a DLL latch")
        for name, cell, _ in registers:
            if not cell.startswith("SDFH"):
                faults.append(f"chain {index} holds {name}, a {cell}, which is no scan flop")
    return faults


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def driver_map(netlist):
    drivers = {}
    for cell, name, pins in netlist.instances():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
    return drivers


def netlist_faults(netlist, chains):
    faults = []
    cells = {name: cell for cell, name, _ in netlist.instances()}
    drivers = driver_map(netlist)
    assigns = netlist.assigns()

    # Every scan flop on exactly one chain
    listed = {}
    for chain in chains:
        for name, _, _ in chain["registers"]:
            listed.setdefault(name, []).append(chain["index"])
    twice = [name for name, indices in listed.items() if len(indices) > 1]
    if twice:
        faults.append(f"chain file lists {len(twice)} registers more than once, first {twice[0]}")
    unlisted = [name for name, cell in cells.items() if cell.startswith("SDFH") and name not in listed]
    if unlisted:
        faults.append(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    for chain in chains:
        index = chain["index"]
        missing = [name for name, cell, _ in chain["registers"] if cells.get(name) != cell]
        if missing:
            faults.append(f"chain {index}: {len(missing)} registers not in the netlist as listed, first {missing[0]}")

        # Back from the port through buffers to the latch
        net = assigns.get(f"scan_out[{index}]", f"scan_out[{index}]")
        latch = None
        for _ in range(10):
            if net not in drivers:
                net = assigns.get(net, net)
            if net not in drivers:
                break
            cell, name, pins = drivers[net]
            if cell.startswith("DLL"):
                latch = name
                break
            if not re.match(r"(BUF|HB\dx|INV)", cell):
                break
            net = pins.get("A", "")
        if latch is None:
            faults.append(f"lockup: scan_out[{index}] is not driven by a DLL latch in the netlist")
        elif chain["lockups"] and chain["lockups"][-1][0] != latch:
            faults.append(f"lockup: scan_out[{index}] comes from {latch}, the chain file names {chain['lockups'][-1][0]}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_scan_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        faults = chain_faults(chains)
        lengths = [len(chain["registers"]) for chain in chains]
        shortest, longest = min(lengths), max(lengths)
        spread = 100.0 * (longest - shortest) / max(shortest, 1)
        if spread > SPREAD_LIMIT:
            faults.append(f"spread: chain lengths {shortest} to {longest} differ by {spread:.2f}%, limit {SPREAD_LIMIT}%")

        netlist = Netlist(arguments.netlist)
        if arguments.case:
            netlist.apply_edits(arguments.case)
        faults += netlist_faults(netlist, chains)

        results = {}
        verdict = None
        if not faults:
            os.makedirs(arguments.work, exist_ok=True)
            table = os.path.join(arguments.work, "chains.hex")
            with open(table, "w") as handle:
                for chain in chains:
                    handle.write(f"{(chain['parity'] << 16) | len(chain['registers']):08x}\n")
            copy = os.path.join(arguments.work, "netlist.v")
            netlist.write(copy)
            log = os.path.join(arguments.work, "scan.log")
            status, output = simulate("sfu_nl_scan_tb", [arguments.bench, arguments.cells, arguments.macro_model, copy],
                                      [f"+chains={table}"], log, arguments.timeout)
            verdict = bench_verdict("sfu_nl_scan_tb", status, output, log)
            for match in re.finditer(r"^NL CHAIN (\d+) length (\d+) observed (-?\d+) parity (\d) "
                                     r"mismatches (\d+) unknown (\d+)( inverted)?", output, re.M):
                results[int(match.group(1))] = match.groups()
            if len(results) != CHAINS:
                raise CheckError(f"the bench reported {len(results)} chains, not {CHAINS} (log {log})")
    except CheckError as error:
        give_up(TAG, error)

    # Report
    print(f"{'chain':>5}  {'registers':>9}  {'lockups':>7}  {'parity':>6}  {'observed':>8}  {'mismatches':>10}  "
          f"{'unknown':>7}  result")
    for chain in chains:
        index = chain["index"]
        row = results.get(index)
        if row:
            observed, mismatches, unknowns = row[2], row[4], row[5]
            passed = mismatches == "0" and unknowns == "0" and int(observed) == len(chain["registers"])
            result = "pass" if passed else ("FAIL inverted" if row[6] else "FAIL shift")
            if not passed:
                faults.append(f"shift: chain {index} gave {mismatches} wrong and {unknowns} unknown bits, "
                              f"walking one after {observed} cycles for {len(chain['registers'])} registers")
        else:
            observed = mismatches = unknowns = "-"
            result = "not run"
        print(f"{index:>5}  {len(chain['registers']):>9}  {len(chain['lockups']):>7}  "
              f"{'odd' if chain.get('parity') else 'even':>6}  {observed:>8}  {mismatches:>10}  {unknowns:>7}  {result}")
    print(f"{TAG}: lengths {shortest} to {longest}, spread {spread:.2f}% (limit {SPREAD_LIMIT}%)")
    for fault in faults:
        print(f"{TAG}: FAIL {fault}")
    if verdict is False and not faults:
        print(f"{TAG}: FAIL shift bench reported a failure")
        faults.append("bench")
    if faults:
        sys.exit(FOUND)
    print(f"{TAG}: PASS {CHAINS} chains of {sum(lengths)} scan flops shifted and matched")


if __name__ == "__main__":
    main()
