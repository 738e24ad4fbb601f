#!/usr/bin/env python3
# ============================================================================
# check_capture.py : at-speed capture of the final netlist against synthesis
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CHAINS, HEADER, LOCKUP, REGISTER
from sim_netlist import FOUND, CheckError, Netlist, bench_verdict, give_up, plain, read_text, simulate

TAG = "capture check"
TABLE_CELL = "fakeram_256x64"
WORDS = 256
INPUT_BITS = 568
MAX_PATTERNS = 256


# ----------------------------------------------------------------------------
# Chain file and test case
# ----------------------------------------------------------------------------
def read_chains(path):
    """Each chain's registers in shift order as [name, cell, before, after]."""
    chains = {}
    current = None
    for number, line in enumerate(read_text(path, "scan chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        register = REGISTER.match(line)
        if header:
            index = int(header.group(1))
            if header.group(6) != "complete" or index in chains:
                raise CheckError(f"{path}:{number}: chain {index} is broken or named twice")
            current = chains[index] = []
        elif current is not None and register:
            position, name, cell, before, after = register.groups()
            if int(position) != len(current) + 1:
                raise CheckError(f"{path}:{number}: register position {position} out of order")
            current.append([plain(name), cell, int(before), int(after)])
        elif current is None or not LOCKUP.match(line):
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} defines chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    if not all(chains.values()):
        raise CheckError(f"{path} has a chain without registers")
    return [chains[index] for index in range(CHAINS)]


def entry(chains, chain, position, where):
    if not 0 <= chain < CHAINS or not 1 <= position <= len(chains[chain]):
        raise CheckError(f"{where}: chain {chain} has no position {position}")
    return chains[chain][position - 1]


def apply_case(path, chains, netlist, work):
    """'swap CHAIN POSITION POSITION' and 'rename CHAIN POSITION NAME' edit the
    chain file, 'tie INSTANCE PIN VALUE' lines the final netlist."""
    ties = []
    edits = 0
    for number, line in enumerate(read_text(path, "test case").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        where = f"{path}:{number}"
        if not words:
            continue
        edits += 1
        if words[0] == "tie":
            ties.append(" ".join(words))
        elif words[0] == "swap" and len(words) == 4 and all(word.isdigit() for word in words[1:]):
            first = entry(chains, int(words[1]), int(words[2]), where)
            second = entry(chains, int(words[1]), int(words[3]), where)
            first[:2], second[:2] = second[:2], first[:2]
        elif words[0] == "rename" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
            entry(chains, int(words[1]), int(words[2]), where)[0] = words[3]
        else:
            raise CheckError(f"{where}: cannot read '{line.strip()}'")
    if edits == 0:
        raise CheckError(f"{path} holds no edit")
    if ties:
        tie_path = os.path.join(work, "case_ties.txt")
        with open(tie_path, "w") as handle:
            handle.write("\n".join(ties) + "\n")
        netlist.apply_edits(tie_path)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def flops(netlist):
    return {name: (cell, pins) for cell, name, pins in netlist.instances() if re.match(r"(SDF|DFF)", cell)}


def tables(netlist):
    return sorted(name for cell, name, _ in netlist.instances() if cell == TABLE_CELL)


def match_netlists(chains, final, reference, cells_path):
    final_flops = flops(final)
    reference_flops = flops(reference)
    on_chain = set()
    for index, chain in enumerate(chains):
        for position, (name, _, _, _) in enumerate(chain, 1):
            where = f"register {name} of chain {index}, position {position},"
            if not final_flops.get(name, ("",))[0].startswith("SDFH"):
                raise CheckError(f"{where} is no scan flop of {final.path}")
            cell, pins = reference_flops.get(name, ("", {}))
            if not {"D", "QN", "CLK"} <= set(pins):
                raise CheckError(f"{where} is no flop with D and QN in {reference.path}")
            if name in on_chain:
                raise CheckError(f"{where} is listed twice")
            on_chain.add(name)

    # State off the chains is reset or never clocked, in both alike
    final_off = set(final_flops) - on_chain
    reference_off = set(reference_flops) - on_chain
    if final_off != reference_off:
        extra = sorted(reference_off - final_off) or sorted(final_off - reference_off)
        raise CheckError(f"the flops off the chains differ between the netlists, first {extra[0]}")

    final_tables = tables(final)
    if not final_tables or final_tables != tables(reference):
        raise CheckError(f"the netlists hold different {TABLE_CELL} instances, or none")

    # Loading the reference overrides each flop model's delayed data input
    models = read_text(cells_path, "cell models")
    for cell in sorted({reference_flops[name][0] for name in on_chain}):
        model = re.search(rf"^module\s+{cell}\b(.*?)^endmodule", models, re.S | re.M)
        if not model or not re.search(r"\bdelayed_D\b", model.group(1)):
            raise CheckError(f"the model of {cell} in {cells_path} has no delayed_D to set")
    return final_tables


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
def make_patterns(registers, table_count, count, seed):
    generator = random.Random(seed)
    states = [[generator.getrandbits(1) for _ in range(registers)] for _ in range(count)]
    inputs = [generator.getrandbits(INPUT_BITS) & ~0xE for _ in range(count)]
    contents = [generator.getrandbits(64) for _ in range(table_count * WORDS)]
    reads = [generator.getrandbits(64) for _ in range(count * table_count)]
    return states, inputs, contents, reads


# The bit shifted in at cycle c of a load ends at position (shift - c)
def scan_stream(chains, states, shift):
    starts = [sum(len(chain) for chain in chains[:index]) for index in range(CHAINS)]
    lines = []
    for state in states:
        for cycle in range(shift):
            word = 0
            position = shift - cycle
            for index, chain in enumerate(chains):
                if position <= len(chain):
                    before = chain[position - 1][2]
                    word |= (state[starts[index] + position - 1] ^ before % 2) << index
            lines.append(f"{word:04x}")
    return lines


def vector(bits):
    value = 0
    for place, bit in enumerate(bits):
        value |= bit << place
    return value


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return os.path.abspath(path)


def access_module(root, table_names, files, patterns, registers=None):
    """Hierarchical access of one bench: table contents, and for the
    reference the registers of the chains."""
    lines = [
        f"// Written by check_capture.py for {root}; a run-time file",
        "module sfu_nl_capture_access;",
        "",
        f"    localparam int TABLES = {len(table_names)};",
        f"    localparam int WORDS  = {WORDS};",
        "",
        "    logic [63:0] contents [TABLES * WORDS];",
        f"    logic [63:0] reads [{patterns} * TABLES];",
        "",
        "    initial begin",
        f"        $readmemh(\"{files['contents']}\", contents);",
        f"        $readmemh(\"{files['reads']}\", reads);",
        "    end",
        "",
        "    task automatic restore_tables(input int pattern);",
        "        for (int word = 0; word < WORDS; word++) begin",
    ]
    for index, name in enumerate(table_names):
        lines.append(f"            {root}.dut.\\{name} .mem[word] = contents[{index} * WORDS + word];")
    lines.append("        end")
    for index, name in enumerate(table_names):
        lines.append(f"        {root}.dut.\\{name} .rd_out = reads[pattern * TABLES + {index}];")
    lines.append("    endtask")
    if registers:
        count = len(registers)
        lines += [
            "",
            f"    logic [{count - 1}:0] states [{patterns}];",
            f"    logic [{count - 1}:0] wanted;",
            f"    logic [{count - 1}:0] reached;",
            "    bit setting = 1'b0;",
            "",
            "    initial begin",
            f"        $readmemh(\"{files['states']}\", states);",
        ]
        for index, name in enumerate(registers):
            cell = f"{root}.dut.\\{name} "
            lines.append(f"        force {cell}.delayed_D = setting ? wanted[{index}] : {cell}.D;")
        lines += [
            "    end",
            "",
            "    task automatic set_registers(input int pattern);",
            "        wanted  = states[pattern];",
            "        setting = 1'b1;",
            "    endtask",
            "",
            "    task automatic release_registers();",
            "        setting = 1'b0;",
            "    endtask",
            "",
            "    task automatic write_registers(input int file);",
        ]
        for index, name in enumerate(registers):
            lines.append(f"        reached[{index}] = ~{root}.dut.\\{name} .QN;")
        lines += ["        $fwrite(file, \"%b\\n\", reached);", "    endtask"]
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_bench(top, bench, netlist_copy, access_path, arguments, plusargs, log, output_path):
    if os.path.exists(output_path):
        os.remove(output_path)
    files = [bench, access_path, arguments.cells, arguments.macro_model, netlist_copy]
    status, output = simulate(top, files, plusargs, log, arguments.timeout)
    if not bench_verdict(top, status, output, log):
        failure = re.search(r"^NL FAIL .*$", output, re.M)
        raise CheckError(f"{top} did not finish: {failure.group(0) if failure else 'no reason given'} (log {log})")


def read_bits(path, count, width):
    lines = read_text(path, "bench output").split()
    if len(lines) != count or any(len(line) != width or not re.fullmatch(r"[01xzXZ]+", line) for line in lines):
        raise CheckError(f"{path} holds no {count} lines of {width} bits")
    return lines


def bit(character):
    return int(character) if character in "01" else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro-model", default="tb/fakeram_256x64.v")
    parser.add_argument("--bench", default="tb/netlist/sfu_nl_capture_tb.sv")
    parser.add_argument("--reference-bench", default="tb/netlist/sfu_nl_capture_ref_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--patterns", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    try:
        if not 1 <= arguments.patterns <= MAX_PATTERNS:
            raise CheckError(f"{arguments.patterns} patterns, not 1 to {MAX_PATTERNS}")
        os.makedirs(arguments.work, exist_ok=True)
        chains = read_chains(arguments.chains)
        final = Netlist(arguments.netlist)
        if arguments.case:
            apply_case(arguments.case, chains, final, arguments.work)
        reference = Netlist(arguments.reference)
        table_names = match_netlists(chains, final, reference, arguments.cells)
        registers = [name for chain in chains for name, _, _, _ in chain]

        # Pattern files
        count = arguments.patterns
        shift = max(len(chain) for chain in chains)
        states, inputs, contents, reads = make_patterns(len(registers), len(table_names), count, arguments.seed)
        work = arguments.work
        files = {
            "contents": write_lines(os.path.join(work, "tables.hex"), [f"{word:016x}" for word in contents]),
            "reads": write_lines(os.path.join(work, "reads.hex"), [f"{word:016x}" for word in reads]),
            "states": write_lines(os.path.join(work, "states.hex"), [f"{vector(state):x}" for state in states]),
        }
        inputs_path = write_lines(os.path.join(work, "inputs.hex"), [f"{value:0{INPUT_BITS // 4}x}" for value in inputs])
        stream_path = write_lines(os.path.join(work, "stream.hex"), scan_stream(chains, states, shift))
        common = [f"+patterns={count}", f"+inputs={inputs_path}"]

        # Final netlist through the scan pins
        final_copy = os.path.join(work, "final.v")
        final.write(final_copy)
        access = os.path.join(work, "final_access.sv")
        with open(access, "w") as handle:
            handle.write(access_module("sfu_nl_capture_tb", table_names, files, count))
        unload_path = os.path.abspath(os.path.join(work, "unload.txt"))
        run_bench("sfu_nl_capture_tb", arguments.bench, final_copy, access, arguments,
                  common + [f"+shift={shift}", f"+stream={stream_path}", f"+unload={unload_path}"],
                  os.path.join(work, "final.log"), unload_path)

        # Synthesized netlist with its registers set directly
        access = os.path.join(work, "reference_access.sv")
        with open(access, "w") as handle:
            handle.write(access_module("sfu_nl_capture_ref_tb", table_names, files, count, registers))
        reached_path = os.path.abspath(os.path.join(work, "reached.txt"))
        run_bench("sfu_nl_capture_ref_tb", arguments.reference_bench, reference.path, access, arguments,
                  common + [f"+reached={reached_path}"], os.path.join(work, "reference.log"), reached_path)

        unloaded = read_bits(unload_path, count * shift, CHAINS)
        reached = read_bits(reached_path, count, len(registers))
    except CheckError as error:
        give_up(TAG, error)

    # Compare register by register
    mismatches = {}
    unknown = {}
    changed = 0
    rows = []
    report = []
    first = 0
    for index, chain in enumerate(chains):
        chain_mismatches = chain_unknown = 0
        for position, (name, _, _, after) in enumerate(chain, 1):
            place = first + position - 1
            for pattern in range(count):
                seen = bit(unloaded[pattern * shift + len(chain) - position][CHAINS - 1 - index])
                layout = None if seen is None else seen ^ after % 2
                expected = bit(reached[pattern][len(registers) - 1 - place])
                if expected is not None and expected != states[pattern][place]:
                    changed += 1
                if layout is None or expected is None:
                    unknown.setdefault((index, position, name), []).append(pattern)
                    chain_unknown += 1
                elif layout != expected:
                    mismatches.setdefault((index, position, name), []).append(pattern)
                    chain_mismatches += 1
                else:
                    continue
                report.append(f"pattern {pattern} chain {index} position {position} register {name}: "
                              f"layout {'x' if layout is None else layout}, "
                              f"reference {'x' if expected is None else expected}")
        rows.append((index, len(chain), len(chain) * count, chain_mismatches, chain_unknown))
        first += len(chain)
    report_path = os.path.join(arguments.work, "mismatches.txt")
    write_lines(report_path, report)

    # Report
    print(f"{'chain':>5}  {'registers':>9}  {'bits':>6}  {'mismatches':>10}  {'unknown':>7}  result")
    for index, length, compared, chain_mismatches, chain_unknown in rows:
        result = "pass" if chain_mismatches == 0 and chain_unknown == 0 else "FAIL"
        print(f"{index:>5}  {length:>9}  {compared:>6}  {chain_mismatches:>10}  {chain_unknown:>7}  {result}")
    compared = len(registers) * count
    print(f"{TAG}: {count} patterns, seed {arguments.seed}, {compared} bits compared, "
          f"{changed} changed by the capture in the reference")

    faults = []
    for kind, found in (("mismatch", mismatches), ("unknown", unknown)):
        for (index, position, name), patterns in sorted(found.items()):
            faults.append(f"{kind}: chain {index} position {position} register {name} in "
                          f"{len(patterns)} of {count} patterns, first pattern {patterns[0]}")
    if changed == 0:
        faults.append("capture changed no register of the reference, so nothing was compared")
    for fault in faults:
        print(f"{TAG}: FAIL {fault}")
    if faults:
        print(f"{TAG}: every wrong bit, pattern by pattern, is in {report_path}")
        sys.exit(FOUND)
    print(f"{TAG}: PASS {len(registers)} registers of {CHAINS} chains unloaded as the synthesized netlist "
          f"captured them in {count} patterns")


if __name__ == "__main__":
    main()
