#!/usr/bin/env python3
# ============================================================================
# capture_reference.py : synthesis netlist with the layout's spare flops
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sim_netlist import CheckError, Netlist, give_up

TAG = "capture reference"
FLOP = re.compile(r"^(SDF|DFF)")
PASSING = re.compile(r"^(BUF|HB)")
TIES = {"TIELO": "1'b0", "TIEHI": "1'b1"}
OUTPUTS = ("Q", "QN")
MAX_STAGES = 64


def drivers(netlist):
    """Net to (cell, name, pins) of the instance whose output drives it."""
    driven = {}
    for cell, name, pins in netlist.instances():
        for pin, net in pins.items():
            if pin in OUTPUTS + ("Y", "H", "L", "GCLK"):
                driven[net] = (cell, name, pins)
    return driven


def clock_port(net, driven, ports, where):
    """The input port that a clock pin's net reaches through buffers."""
    for _ in range(MAX_STAGES):
        if net in ports:
            return net
        driver = driven.get(net)
        if driver is None:
            raise CheckError(f"{where}: the clock net {net} has no driver and is no input port")
        cell, name, pins = driver
        if not PASSING.match(cell) or "A" not in pins:
            raise CheckError(f"{where}: the clock passes {cell} {name}, which is no buffer")
        net = pins["A"]
    raise CheckError(f"{where}: the clock passes more than {MAX_STAGES} buffers")


def tie_value(net, driven):
    cell = driven.get(net, ("",))[0]
    for prefix, value in TIES.items():
        if cell.startswith(prefix):
            return value
    return None


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        final = Netlist(arguments.final)
        synth = Netlist(arguments.synth)
        spares = [entry for entry in final.instances()
                  if FLOP.match(entry[0]) and fnmatch.fnmatchcase(entry[1], arguments.spares)]
        if not spares:
            raise CheckError(f"no flop of {arguments.final} matches '{arguments.spares}'")
        known = {name for _, name, _ in synth.instances()}
        driven = drivers(final)
        ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", final.text, re.M))

        # Each spare flop as the layout ties it, on the clock port it
        # reaches, off any chain
        lines = ["", "  // Spare flops of the layout, added by capture_reference.py"]
        clocks = {}
        for number, (cell, name, pins) in enumerate(spares):
            where = f"spare flop {name}"
            if name in known:
                raise CheckError(f"{where} is already in {arguments.synth}")
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    port = clock_port(net, driven, ports, where)
                    clocks[port] = clocks.get(port, 0) + 1
                    connections.append(f".CLK({port})")
                elif pin == "SE":
                    connections.append(".SE(scan_en)")
                elif pin == "SI":
                    connections.append(".SI(1'b0)")
                elif pin in OUTPUTS:
                    lines.append(f"  wire spare_reference_{number}_{pin};")
                    connections.append(f".{pin}(spare_reference_{number}_{pin})")
                else:
                    value = tie_value(net, driven)
                    if value is None:
                        raise CheckError(f"{where}: pin {pin} is on {net}, which no tie cell drives")
                    connections.append(f".{pin}({value})")
            if "CLK" not in pins:
                raise CheckError(f"{where} has no clock pin")
            lines.append(f"  {cell} {escaped(name)} ({', '.join(connections)});")

        ends = [match.start() for match in re.finditer(r"^\s*endmodule\b", synth.text, re.M)]
        if len(ends) != 1:
            raise CheckError(f"{arguments.synth} holds {len(ends)} modules, not one")
        text = synth.text[:ends[0]] + "\n".join(lines) + "\n" + synth.text[ends[0]:]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    except CheckError as error:
        give_up(TAG, error)

    by_clock = ", ".join(f"{count} on {port}" for port, count in sorted(clocks.items()))
    print(f"{TAG}: {len(spares)} spare flops added to {arguments.synth} ({by_clock}) in {arguments.out}")


if __name__ == "__main__":
    main()
