#!/usr/bin/env python3
# ============================================================================
# sim_cells.py : run-time ASAP7 cell models for netlist simulation
# ============================================================================

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Flop and latch outputs change 10 ps behind the clock. Clock trees are
# zero-delay chains of buffers, so without this a register at a shallow
# branch could update before a deeper one samples.
OUTPUT_DELAY = "#0.01"


def fail(message):
    print(f"sim_cells: {message}", file=sys.stderr)
    sys.exit(1)


def kit_files(platform):
    found = []
    for group in GROUPS:
        matches = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(matches) != 1:
            fail(f"expected one {group} model file in {platform}, found {len(matches)}")
        found.append((group, matches[0]))
    return found


def split_units(text):
    modules = {}
    primitives = {}
    for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
        kind, name = match.group(1), match.group(2)
        (modules if kind == "module" else primitives)[name] = match.group(0)
    return modules, primitives


def clean_module(body, sequential):
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M)

    # The kit drives its delayed_* inputs only from timing checks, which go
    # with the specify block, so they are tied to the ports
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)\s*;", body)
    ports = [name.strip() for name in header.group(1).split(",")]
    joined = [f"\tassign delayed_{port} = {port};\n" for port in ports if re.search(rf"\bdelayed_{port}\b", body)]
    body = re.sub(r"endmodule\s*$", "".join(joined) + "endmodule", body)
    if sequential:
        body, count = re.subn(r"^(\s*)buf\s*\((Q|QN),", rf"\1buf {OUTPUT_DELAY} (\2,", body, flags=re.M)
        if count == 0:
            fail("a register model has no output buffer to delay:\n" + body.splitlines()[0])
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--project-cells", default="tb/cells")
    arguments = parser.parse_args()

    # Project models, by base name
    own = {}
    for path in sorted(glob.glob(os.path.join(arguments.project_cells, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        modules, _ = split_units(text)
        if not modules:
            fail(f"no module in {path}")
        for name, body in modules.items():
            base = re.match(r"(\w+)_ASAP7_75t_[A-Z]+$", name)
            if not base:
                fail(f"{path}: {name} is not a cell name")
            own[base.group(1)] = (name, body)

    # Kit models
    header = ""
    cells = {}
    primitives = {}
    for group, path in kit_files(arguments.platform):
        with open(path) as handle:
            text = handle.read()
        if not header:
            header = re.match(r"((?://[^\n]*\n|\s*\n)*)", text).group(1)
        modules, found = split_units(text)
        primitives.update(found)
        for name, body in modules.items():
            base = re.match(r"(\w+)_ASAP7_75t_R$", name)
            if not base:
                fail(f"{path}: unexpected module {name}")
            sequential = group == "SEQ" and not base.group(1).startswith("ICG")
            cells[base.group(1)] = clean_module(body, sequential)
    if len(cells) < 150:
        fail(f"only {len(cells)} kit cells read")

    # One copy for each flavour
    parts = [header.rstrip() + "\n", "// Run-time copy with flavour names, made for netlist simulation\n",
             "`timescale 1ns/10ps\n"]
    parts += [body + "\n" for body in primitives.values()]
    for base in sorted(set(cells) | set(own)):
        for flavour in FLAVOURS:
            target = f"{base}_ASAP7_75t_{flavour}"
            if base in own:
                name, body = own[base]
            else:
                name, body = f"{base}_ASAP7_75t_R", cells[base]
            parts.append(re.sub(rf"\bmodule\s+{re.escape(name)}\b", f"module {target}", body, count=1) + "\n")
    for base in PHYSICAL:
        for flavour in FLAVOURS:
            parts.append(f"module {base}_ASAP7_75t_{flavour};\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"sim_cells: {len(set(cells) | set(own))} cells in {len(FLAVOURS)} flavours, "
          f"{len(own)} project models, written to {arguments.output}")


if __name__ == "__main__":
    main()
