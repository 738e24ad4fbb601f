#!/usr/bin/env python3
# ============================================================================
# check_table_access.py : table enables and writes around scan loads
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_capture import INPUT_BITS, TABLE_CELL, WORDS, read_chains, scan_stream, vector, write_lines
from check_mbist import table_names
from check_scan import OUTPUT_PINS, driver_map
from sim_netlist import FOUND, CheckError, Netlist, bench_verdict, give_up, simulate

TAG = "table access check"
TABLES = 12
MAX_PATTERNS = 256
RESET_CYCLES = 4
AFTER_EDGES = 12
GATE_PREFIX = "eco_table_quiet_"
INVERTER_PREFIX = "eco_scan_en_"
SCAN_ENABLE = "scan_en"
TREE_CELL = re.compile(r"^(BUF|HB\dx|INV|CKINV)")
CONE_DEPTH = 4
SEQUENTIAL = re.compile(r"(SDF|DFF|DLL|DHL|ICG|fakeram)")

# Registers that every load must leave at zero
HELD = ("u_intake.head_valid", "u_intake.next_valid", "u_mbist.busy_reg", "u_mbist.mbist_active_reg")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def table_label(index):
    return f"{index // 2}{'ab'[index % 2]}"


def table_gates(netlist, names):
    """The table gates within a few cells ahead of each table's ce_in, and
    the scan_en inverters that feed them."""
    drivers = driver_map(netlist)
    macros = {name: pins for cell, name, pins in netlist.instances() if cell == TABLE_CELL}
    gates = {}
    for index, name in names.items():
        pins = macros[name]
        if not {"clk", "ce_in", "we_in"} <= set(pins):
            raise CheckError(f"table {name} lacks one of clk, ce_in and we_in")
        found = set()
        nets = [pins["ce_in"]]
        for _ in range(CONE_DEPTH):
            ahead = []
            for net in nets:
                driver = drivers.get(net)
                if driver is None or SEQUENTIAL.match(driver[0]):
                    continue
                if driver[1].startswith(GATE_PREFIX):
                    found.add(driver[1])
                else:
                    ahead += [net for pin, net in driver[2].items() if pin not in OUTPUT_PINS]
            nets = ahead
        gates[index] = sorted(found)
    inverters = sorted(name for cell, name, pins in netlist.instances()
                       if name.startswith(INVERTER_PREFIX) and cell.startswith("INV"))
    if any(gates.values()) and not inverters:
        raise CheckError(f"the netlist has {GATE_PREFIX}* gates but no {INVERTER_PREFIX}* inverter")
    return gates, inverters


def scan_enable_tree(netlist):
    """Nets of the scan_en buffer and inverter tree, each with its level
    while scan_en is low."""
    loads = {}
    for cell, name, pins in netlist.instances():
        if TREE_CELL.match(cell) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append((cell, pins["Y"]))
    aliases = {}
    for left, right in netlist.assigns().items():
        aliases.setdefault(right, []).append(left)
    levels = {SCAN_ENABLE: 0}
    pending = [SCAN_ENABLE]
    while pending:
        net = pending.pop()
        ahead = [(alias, levels[net]) for alias in aliases.get(net, [])]
        ahead += [(output, levels[net] ^ cell.startswith(("INV", "CKINV"))) for cell, output in loads.get(net, [])]
        for output, level in ahead:
            if output not in levels:
                levels[output] = int(level)
                pending.append(output)
    return levels


def traced_gates(netlist, names):
    """Inputs that the scan_en tree drives within a few cells ahead of each
    table's ce_in, as synthesis builds the gate from the RTL, with the level
    that holds each gate open."""
    drivers = driver_map(netlist)
    tree = scan_enable_tree(netlist)
    macros = {name: pins for cell, name, pins in netlist.instances() if cell == TABLE_CELL}
    gates = {}
    for index, name in names.items():
        pins = macros[name]
        if "ce_in" not in pins:
            raise CheckError(f"table {name} has no ce_in")
        found = set()
        nets = [pins["ce_in"]]
        for _ in range(CONE_DEPTH):
            ahead = []
            for net in nets:
                driver = drivers.get(net)
                if driver is None or SEQUENTIAL.match(driver[0]) or net in tree:
                    continue
                for pin, source in driver[2].items():
                    if pin in OUTPUT_PINS:
                        continue
                    if source in tree:
                        found.add((driver[1], pin, tree[source]))
                    else:
                        ahead.append(source)
            nets = ahead
        gates[index] = sorted(found)
    return gates


def held_positions(chains):
    """Flat chain position and name of each held register."""
    positions = {}
    flat = 0
    for chain in chains:
        for name, _, _, _ in chain:
            for held in HELD:
                if re.fullmatch(re.escape(held) + r"(\$\S*)?", name):
                    positions.setdefault(held, []).append((flat, name))
            flat += 1
    for held in HELD:
        if len(positions.get(held, [])) != 1:
            raise CheckError(f"the chains hold {len(positions.get(held, []))} registers named {held}, not one")
    return {held: positions[held][0] for held in HELD}


# ----------------------------------------------------------------------------
# Patterns and the probe module
# ----------------------------------------------------------------------------
def make_loads(registers, count, held, seed):
    generator = random.Random(seed)
    states = [[generator.getrandbits(1) for _ in range(registers)] for _ in range(count)]
    for state in states:
        for position, _ in held.values():
            state[position] = 0
    inputs = [generator.getrandbits(INPUT_BITS) & ~0xE for _ in range(count)]
    return states, inputs


def vector_of(root, references, invert=False):
    """A concatenation whose bit i is references[i]."""
    sign = "~" if invert else ""
    return "{" + ", ".join(f"{sign}{root}.dut.{reference}" for reference in reversed(references)) + "}"


def probe_module(root, names, held):
    macros = [f"\\{names[index]} " for index in range(TABLES)]
    registers = [f"\\{name} .QN" for _, name in held.values()]
    lines = [
        f"// Written by check_table_access.py for {root}; a run-time file",
        "module sfu_nl_access_probe;",
        "",
        f"    wire [{TABLES - 1}:0] clocks  = {vector_of(root, [macro + '.clk' for macro in macros])};",
        f"    wire [{TABLES - 1}:0] enables = {vector_of(root, [macro + '.ce_in' for macro in macros])};",
        f"    wire [{TABLES - 1}:0] writes  = {vector_of(root, [macro + '.we_in' for macro in macros])};",
        f"    wire [{len(registers) - 1}:0] held    = {vector_of(root, registers, invert=True)};",
        "",
        "    // Known contents keep unknown read words out of the captured state",
        "    task automatic fill_tables();",
        f"        for (int word = 0; word < {WORDS}; word++) begin",
    ]
    for macro in macros:
        lines.append(f"            {root}.dut.{macro}.mem[word] = {{$urandom, $urandom}};")
    lines.append("        end")
    for macro in macros:
        lines.append(f"        {root}.dut.{macro}.rd_out = {{$urandom, $urandom}};")
    lines += ["    endtask", "", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def read_counts(output, log):
    edges = re.search(r"^NL EDGES shift (\d+) launch (\d+) capture (\d+) after (\d+)$", output, re.M)
    rows = {}
    for match in re.finditer(r"^NL TABLE (\d+) edges (\d+) enabled (\d+) unknown (\d+) "
                             r"launch (\d+) capture (\d+) after (\d+)$", output, re.M):
        numbers = [int(value) for value in match.groups()]
        rows[numbers[0]] = dict(zip(("edges", "enabled", "unknown", "launch", "capture", "after"), numbers[1:]))
    if not edges or sorted(rows) != list(range(TABLES)):
        raise CheckError(f"the bench reported {len(rows)} tables and {'its' if edges else 'no'} edge counts (log {log})")
    return dict(zip(("shift", "launch", "capture", "after"), map(int, edges.groups()))), rows


def run_bench(netlist, name, arguments, plusargs, expected):
    copy = os.path.join(arguments.work, f"{name}.v")
    netlist.write(copy)
    files = [arguments.bench, os.path.join(arguments.work, "probe.sv"), arguments.cells, arguments.macro_model, copy]
    log = os.path.join(arguments.work, f"{name}.log")
    status, output = simulate("sfu_nl_access_tb", files, plusargs, log, arguments.timeout)
    if not bench_verdict("sfu_nl_access_tb", status, output, log):
        failure = re.search(r"^NL FAIL .*$", output, re.M)
        raise CheckError(f"the bench did not finish: {failure.group(0) if failure else 'no reason given'} (log {log})")
    edges, rows = read_counts(output, log)
    if edges != expected:
        raise CheckError(f"the bench gave clk edges {edges}, expected {expected} (log {log})")
    return rows


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_access_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--gates", choices=("named", "traced"), default="named")
    arguments = parser.parse_args()

    count = arguments.patterns
    try:
        if not 1 <= count <= MAX_PATTERNS:
            raise CheckError(f"{count} patterns, not 1 to {MAX_PATTERNS}")
        os.makedirs(arguments.work, exist_ok=True)
        chains = read_chains(arguments.chains)
        netlist = Netlist(arguments.netlist)
        if arguments.case:
            netlist.apply_edits(arguments.case)
        names = table_names(netlist)
        # The test ECO's gates go by name, and are opened at their scan_en
        # inverters. Gates from the RTL are found on the scan_en tree and
        # opened at the input it drives.
        if arguments.gates == "traced":
            gates = traced_gates(netlist, names)
            openers = sorted({entry for found in gates.values() for entry in found})
        else:
            gates, inverters = table_gates(netlist, names)
            openers = [(name, "A", 0) for name in inverters]
        held = held_positions(chains)

        # One load more than patterns: the last is left in the chains
        registers = sum(len(chain) for chain in chains)
        shift = max(len(chain) for chain in chains)
        states, inputs = make_loads(registers, count + 1, held, arguments.seed)
        work = arguments.work
        inputs_path = write_lines(os.path.join(work, "inputs.hex"), [f"{value:0{INPUT_BITS // 4}x}" for value in inputs])
        stream_path = write_lines(os.path.join(work, "stream.hex"), scan_stream(chains, states, shift))
        write_lines(os.path.join(work, "states.hex"), [f"{vector(state):x}" for state in states])
        with open(os.path.join(work, "probe.sv"), "w") as handle:
            handle.write(probe_module("sfu_nl_access_tb", names, held))
        plusargs = [f"+patterns={count}", f"+shift={shift}", f"+inputs={inputs_path}", f"+stream={stream_path}"]
        expected = {"shift": RESET_CYCLES + (count + 1) * shift, "launch": count, "capture": count, "after": AFTER_EDGES}
        rows = run_bench(netlist, "netlist", arguments, plusargs, expected)

        # The same patterns with every table gate held open show how often
        # release 1.0's enable would have let a table work in shift
        if openers:
            ties = os.path.join(work, "opened_ties.txt")
            write_lines(ties, [f"tie {name} {pin} {level}" for name, pin, level in openers])
            netlist.apply_edits(ties)
            opened = run_bench(netlist, "opened", arguments, plusargs, expected)
        else:
            opened = rows
    except CheckError as error:
        give_up(TAG, error)

    # Report
    print(f"{'table':>5}  {'lane':>4}  {'gates':>5}  {'shift':>6}  {'opened':>6}  {'enabled':>7}  {'unknown':>7}  "
          f"{'launch':>6}  {'capture':>7}  {'after':>5}  result")
    faults = []
    for index in range(TABLES):
        row = rows[index]
        released = opened[index]["enabled"]
        label = f"table {index} ({table_label(index)}, {names[index]})"
        found = []
        if row["enabled"] or row["unknown"]:
            found.append(f"enabled in shift: {label} at {row['enabled']} of {row['edges']} shift edges, "
                         f"unknown at {row['unknown']}")
        for kind, title in (("launch", "at launch"), ("capture", "at capture"), ("after", "after the last load")):
            if row[kind]:
                found.append(f"written {title}: {label} at {row[kind]} edges")
        if row["edges"] != expected["shift"]:
            found.append(f"clock: {label} clocked at {row['edges']} of {expected['shift']} shift edges")
        if released == 0:
            found.append(f"vacuous: {label} was never enabled in shift with its gates open, so nothing was tested")
        faults += found
        print(f"{index:>5}  {table_label(index):>4}  {len(gates[index]):>5}  {row['edges']:>6}  {released:>6}  "
              f"{row['enabled']:>7}  {row['unknown']:>7}  {row['launch']:>6}  {row['capture']:>7}  {row['after']:>5}  "
              f"{'FAIL' if found else 'pass'}")

    released = sum(row["enabled"] for row in opened.values())
    observed = sum(row["edges"] for row in rows.values())
    totals = {kind: sum(row[kind] for row in rows.values()) for kind in ("enabled", "unknown", "launch", "capture", "after")}
    gated = sum(1 for found in gates.values() if found)
    if arguments.gates == "traced":
        gating = f"tables behind gates on the {SCAN_ENABLE} tree, {len(openers)} gate inputs"
    else:
        gating = f"tables behind {GATE_PREFIX}* gates, {len(openers)} {INVERTER_PREFIX}* inverters"
    print(f"{TAG}: {count} patterns and a last load, seed {arguments.seed}, {sum(expected.values())} clk edges "
          f"(shift {expected['shift']}, launch {count}, capture {count}, after {AFTER_EDGES}), {gated} of {TABLES} "
          f"{gating}")
    print(f"{TAG}: release 1.0 enable high at {released} of {observed} table edges in shift"
          f"{' (gates held open)' if openers else ''}; accesses: enabled in shift {totals['enabled']}, "
          f"unknown in shift {totals['unknown']}, written at launch {totals['launch']}, at capture "
          f"{totals['capture']}, after the last load {totals['after']}")
    for fault in faults:
        print(f"{TAG}: FAIL {fault}")
    if faults:
        sys.exit(FOUND)
    print(f"{TAG}: PASS {TABLES} tables disabled at every shift edge and unwritten at {count} launch and capture "
          f"edges and {AFTER_EDGES} edges after the last load")


if __name__ == "__main__":
    main()
