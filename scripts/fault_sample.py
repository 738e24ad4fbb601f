#!/usr/bin/env python3
# ============================================================================
# fault_sample.py : stuck-at coverage estimate of random scan patterns
# ============================================================================

import argparse
import fnmatch
import glob
import gzip
import heapq
import math
import multiprocessing
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import HEADER, LOCKUP, REGISTER
from sim_netlist import CANNOT_RUN, CheckError, Netlist, plain, read_text

TAG = "fault sample"
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

# Test pins at their capture-mode values. The interface document gives
# scan_en and rst_n. The TAP pins are held as in the netlist scan testbench,
# with trst_n low so that the TAP stays in Test-Logic-Reset.
CAPTURE_PINS = {"scan_en": 0, "rst_n": 1, "trst_n": 0, "tck": 0, "tms": 1, "tdi": 0, "clk": 0}
SHIFT_PINS = dict(CAPTURE_PINS, scan_en=1)
CAPTURE_CLOCK = "clk"
UNOBSERVED_PORTS = re.compile(r"^scan_out\[")
SHIFT_CYCLES = 4
WORD = 64

# Structural endpoint and source classes of a net
ENDS_DATA, ENDS_SCAN_IN, ENDS_SCAN_ENABLE, ENDS_TABLE, ENDS_NONSCAN, ENDS_SCAN_OUT = 1, 2, 4, 8, 16, 32
FROM_RANDOM, FROM_CONSTANT, FROM_TABLE, FROM_NONSCAN, FROM_UNDRIVEN = 1, 2, 4, 8, 16


def fail(message):
    raise CheckError(message)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.roles = {}
        self.sequential = None
        self.gating = False
        self.statetable = False
        self.macro = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def read_liberty(path, macro=False):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    types = {}
    stack = []
    cell = None
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            line = line.split("/*", 1)[0]
            header = GROUP.match(line)
            if header:
                kind = header.group(1)
                arguments = [word.strip().strip('"') for word in header.group(2).split(",")]
                stack.append((kind, arguments))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(arguments[0])
                    cell.macro = macro
                    cells[cell.name] = cell
                elif cell is not None and kind in ("ff", "latch"):
                    cell.sequential = {"kind": kind, "variables": arguments}
                elif cell is not None and kind == "statetable":
                    cell.statetable = True
                elif kind == "type" and len(stack) == 2:
                    types[arguments[0]] = {}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    name, value = attribute.group(1), attribute.group(2).strip().strip('"')
                    kind, arguments = stack[-1]
                    if kind == "type" and len(stack) == 2:
                        types[arguments[0]][name] = value
                    elif cell is not None and kind == "cell" and name == "clock_gating_integrated_cell":
                        cell.gating = True
                    elif cell is not None and kind in ("ff", "latch"):
                        cell.sequential[name] = value
                    elif cell is not None and kind == "pin":
                        owner = stack[-2]
                        names = arguments if owner[0] == "cell" else [owner[1][0]] if owner[0] == "bus" else []
                        for pin in names:
                            if name == "direction":
                                cell.pins[pin] = value
                            elif name in ("function", "state_function"):
                                cell.functions[pin] = value
                            elif name.startswith("clock_gate_") and value == "true":
                                cell.roles[name[len("clock_gate_"):]] = pin
                    elif cell is not None and kind == "bus":
                        bus = arguments[0]
                        if name == "bus_type":
                            cell.buses[bus] = value
                        elif name == "direction":
                            cell.pins[bus] = value
            for _ in range(line.count("}")):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    for cell in cells.values():
        for bus, kind in list(cell.buses.items()):
            if kind not in types or "bit_width" not in types[kind]:
                fail(f"{path}: bus {bus} of {cell.name} has no type with a width")
            cell.buses[bus] = int(types[kind]["bit_width"])
    return cells


def library(platform, macro_names):
    cells = {}
    folder = os.path.join(platform, "lib", "NLDM")
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")))
        if len(found) != 1:
            fail(f"expected one {group} RVT TT Liberty file in {folder}, found {len(found)}")
        cells.update(read_liberty(found[0]))
    for name in macro_names:
        path = os.path.join(folder, f"{name}.lib")
        if not os.path.isfile(path):
            fail(f"no Liberty file for the macro {name} at {path}")
        cells.update(read_liberty(path, macro=True))
    if len(cells) < 150:
        fail(f"only {len(cells)} cells read from the Liberty files in {folder}")
    return cells


# ----------------------------------------------------------------------------
# Boolean functions, evaluated on two rails (known one, known zero)
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def unary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", unary())
        elif kind == "op" and value == "(":
            node = either()
            if take() != ("op", ")"):
                fail(f"unbalanced parentheses in function '{text}'")
        elif kind in ("name", "const"):
            node = (kind, value)
        else:
            fail(f"cannot read function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def both():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def either():
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f"cannot read function '{text}'")
    return tree


class Emitter:
    """Writes straight-line NumPy code for dual-rail evaluation."""

    def __init__(self):
        self.lines = []
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"t{self.count}"

    def emit(self, tree, env):
        kind = tree[0]
        if kind == "name":
            if tree[1] not in env:
                fail(f"function names {tree[1]}, which is no pin of the cell")
            return env[tree[1]]
        if kind == "const":
            return ("K1", "K0") if tree[1] else ("K0", "K1")
        if kind == "not":
            one, zero = self.emit(tree[1], env)
            return zero, one
        (a1, a0), (b1, b0) = self.emit(tree[1], env), self.emit(tree[2], env)
        one, zero = self.fresh(), self.fresh()
        if kind == "and":
            self.lines += [f"{one} = {a1} & {b1}", f"{zero} = {a0} | {b0}"]
        elif kind == "or":
            self.lines += [f"{one} = {a1} | {b1}", f"{zero} = {a0} & {b0}"]
        else:
            self.lines += [f"{one} = ({a1} & {b0}) | ({a0} & {b1})", f"{zero} = ({a1} & {b1}) | ({a0} & {b0})"]
        return one, zero

    def mux(self, select, when_one, when_zero):
        """select ? when_one : when_zero, known where both agree."""
        one, zero = self.fresh(), self.fresh()
        (s1, s0), (a1, a0), (b1, b0) = select, when_one, when_zero
        self.lines += [f"{one} = ({s1} & {a1}) | ({s0} & {b1}) | ({a1} & {b1})",
                       f"{zero} = ({s1} & {a0}) | ({s0} & {b0}) | ({a0} & {b0})"]
        return one, zero

    def conjunction(self, terms):
        result = ("K1", "K0")
        for one, zero in terms:
            new1, new0 = self.fresh(), self.fresh()
            self.lines += [f"{new1} = {result[0]} & {one}", f"{new0} = {result[1]} | {zero}"]
            result = (new1, new0)
        return result

    def build(self, arguments, result):
        body = "\n".join(f"    {line}" for line in self.lines) or "    pass"
        source = f"def evaluate(K1, K0, {', '.join(arguments) or '*_'}):\n{body}\n    return {result[0]}, {result[1]}\n"
        scope = {}
        exec(compile(source, "<cell>", "exec"), scope)
        return scope["evaluate"]


def pin_env(pins):
    env = {pin: (f"{pin}_1", f"{pin}_0") for pin in pins}
    return env, [name for pin in pins for name in env[pin]]


def state_env(variables, state):
    env = {variables[0]: state}
    if len(variables) > 1 and variables[1]:
        env[variables[1]] = (state[1], state[0])
    return env


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
class Model:
    """What the simulator needs of one library cell."""

    def __init__(self, cell):
        self.cell = cell
        self.kind = None
        self.outputs = {}
        self.inputs = cell.inputs
        self.clock_pins = set()
        sequential = cell.sequential
        if cell.macro:
            self.kind = "macro"
            self.clock_pins = {pin for pin in cell.inputs if pin.lower() in ("clk", "clock", "ck")}
            if len(self.clock_pins) != 1:
                fail(f"macro {cell.name} has no single clock pin")
        elif cell.gating:
            self.gating()
        elif cell.statetable:
            fail(f"{cell.name} has a state table that is no clock gate")
        elif sequential and sequential["kind"] == "ff":
            self.flop(sequential)
        elif sequential and sequential["kind"] == "latch":
            self.latch(sequential)
        else:
            self.combinational()

    def combinational(self):
        self.kind = "logic"
        for pin in self.cell.outputs:
            if pin not in self.cell.functions:
                fail(f"output {pin} of {self.cell.name} has no function")
            emitter = Emitter()
            env, arguments = pin_env(self.inputs)
            result = emitter.emit(parse_function(self.cell.functions[pin]), env)
            self.outputs[pin] = (self.inputs, emitter.build(arguments, result))

    def gating(self):
        self.kind = "gate"
        roles = self.cell.roles
        for role in ("clock_pin", "enable_pin", "out_pin"):
            if role not in roles:
                fail(f"clock gate {self.cell.name} names no {role}")
        self.clock_pins = {roles["clock_pin"]}
        controls = [roles["enable_pin"]] + ([roles["test_pin"]] if "test_pin" in roles else [])
        self.controls = controls

        # The gate's latch is transparent while the clock is low, so at the
        # edge it holds the enable, or the test enable
        emitter = Emitter()
        env, arguments = pin_env(self.inputs)
        enable = emitter.emit(("or", ("name", controls[0]), ("name", controls[-1])), env)
        self.enable = (self.inputs, emitter.build(arguments, enable))
        internal = [name for name in re.findall(r"[A-Za-z_]\w*", self.cell.functions.get(roles["out_pin"], ""))
                    if name not in self.inputs]
        env.update({name: enable for name in internal})
        output = emitter.emit(parse_function(self.cell.functions[roles["out_pin"]]), env)
        self.outputs[roles["out_pin"]] = (self.inputs, emitter.build(arguments, output))

    def flop(self, sequential):
        self.kind = "flop"
        self.variables = sequential["variables"]
        for key in ("next_state", "clocked_on"):
            if key not in sequential:
                fail(f"flop {self.cell.name} has no {key}")
        clock = parse_function(sequential["clocked_on"])
        if clock[0] != "name":
            fail(f"flop {self.cell.name} is clocked on '{sequential['clocked_on']}', not on a pin's rising edge")
        self.clock_pins = {clock[1]}
        self.data_pins = [pin for pin in self.inputs if pin not in self.clock_pins]
        env, arguments = pin_env(self.data_pins)
        emitter = Emitter()
        self.next_state = (self.data_pins, emitter.build(arguments, emitter.emit(parse_function(sequential["next_state"]), env)))

        # Asynchronous clear and preset, and the state when both act
        self.asynchronous = {}
        for key in ("clear", "preset"):
            if key in sequential:
                emitter = Emitter()
                self.asynchronous[key] = (self.data_pins, emitter.build(arguments, emitter.emit(parse_function(sequential[key]), env)))
        self.both_act = sequential.get("clear_preset_var1", "X")

        # Outputs as functions of the state
        for pin in self.cell.outputs:
            if pin not in self.cell.functions:
                fail(f"output {pin} of {self.cell.name} has no function")
            emitter = Emitter()
            env = state_env(self.variables, ("S_1", "S_0"))
            result = emitter.emit(parse_function(self.cell.functions[pin]), env)
            self.outputs[pin] = (["S"], emitter.build(["S_1", "S_0"], result))

    def latch(self, sequential):
        self.kind = "latch"
        variables = sequential["variables"]
        for key in ("data_in", "enable"):
            if key not in sequential:
                fail(f"latch {self.cell.name} has no {key}")
        self.clock_pins = {name for name in re.findall(r"[A-Za-z_]\w*", sequential["enable"]) if name in self.inputs}
        for pin in self.cell.outputs:
            if pin not in self.cell.functions:
                fail(f"output {pin} of {self.cell.name} has no function")

            # A transparent latch passes its data. A closed one holds a value
            # that one cycle cannot tell, so it reads as unknown
            emitter = Emitter()
            env, arguments = pin_env(self.inputs)
            enable = emitter.emit(parse_function(sequential["enable"]), env)
            data = emitter.emit(parse_function(sequential["data_in"]), env)
            state = emitter.mux(enable, data, ("K0", "K0"))
            env.update(state_env(variables, state))
            result = emitter.emit(parse_function(self.cell.functions[pin]), env)
            self.outputs[pin] = (self.inputs, emitter.build(arguments, result))

    def passes(self, pin):
        """1 or -1 when the cell is a buffer or an inverter of pin, else 0."""
        if self.kind != "logic" or len(self.outputs) != 1 or self.inputs != [pin]:
            return 0
        _, evaluate = next(iter(self.outputs.values()))
        one = np.array([1], dtype=np.uint64)
        zero = np.array([0], dtype=np.uint64)
        high, low = evaluate(one, zero, one, zero)
        return 1 if high[0] else -1


def models_for(instances, cells):
    models = {}
    for cell, name, pins in instances:
        if cell in models or not pins:
            continue
        base = STANDARD.match(cell)
        key = f"{base.group(1)}_ASAP7_75t_R" if base else cell
        if key not in cells:
            fail(f"cannot model cell {cell} of instance {name}: no such cell in the Liberty files")
        try:
            models[cell] = Model(cells[key])
        except CheckError as error:
            fail(f"cannot model cell {cell} of instance {name}: {error}")
    return models


# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


def read_chains(path):
    """Registers of every chain in shift order, and the lockup latches."""
    registers = []
    lockups = []
    chain = None
    for number, line in enumerate(read_text(path, "scan chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        register = REGISTER.match(line)
        lockup = LOCKUP.match(line)
        if header:
            chain = int(header.group(1))
        elif chain is not None and register:
            registers.append((chain, plain(register.group(2)), register.group(3)))
        elif chain is not None and lockup:
            lockups.append((chain, plain(lockup.group(1)), lockup.group(2)))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not registers:
        fail(f"{path} lists no register")
    return registers, lockups


def split_nets(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [plain(part) for part in connection[1:-1].split(",")]
    return [plain(connection)] if connection else []


class Design:
    """The netlist as nets, logic nodes, sources and observation points."""

    def __init__(self, netlist_path, chains_path, cells):
        netlist = Netlist(netlist_path)
        self.instances = netlist.instances()
        self.models = models_for(self.instances, cells)
        self.net_index = {}
        self.net_names = []

        # Ports, one net a bit
        self.inputs, self.outputs = [], []
        for direction, high, low, name in PORT.findall(netlist.text):
            if direction == "inout":
                fail(f"port {name} is bidirectional")
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(self.net(bit) for bit in bits)
        if not self.inputs or not self.outputs:
            fail(f"{netlist_path} declares no ports")
        for pin in CAPTURE_PINS:
            if pin not in self.net_index:
                fail(f"the netlist has no port {pin}")

        # Instances: pins and their nets, drivers
        self.cells = []
        self.connections = []
        self.driver = {}
        self.sinks = {}
        for cell, name, pins in self.instances:
            if not pins:
                continue
            model = self.models[cell]
            index = len(self.cells)
            self.cells.append((cell, name, model))
            connected = {}
            for pin, connection in pins.items():
                nets = split_nets(connection)
                if pin in model.cell.buses:
                    if len(nets) != model.cell.buses[pin]:
                        fail(f"{name}: bus {pin} connects {len(nets)} nets, not {model.cell.buses[pin]}")
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        connected[f"{pin}[{width - 1 - offset}]"] = (pin, self.net(net))
                elif pin in model.cell.pins:
                    if len(nets) > 1:
                        fail(f"{name}: pin {pin} connects {len(nets)} nets")
                    if nets:
                        connected[pin] = (pin, self.net(nets[0]))
                else:
                    fail(f"{name} connects pin {pin}, which {cell} does not have")
            self.connections.append(connected)
            for key, (pin, net) in connected.items():
                if model.cell.pins[pin] == "output":
                    if net in self.driver:
                        fail(f"net {self.net_names[net]} has two drivers, {self.cells[self.driver[net][0]][1]} and {name}")
                    self.driver[net] = (index, key)
                else:
                    self.sinks.setdefault(net, []).append((index, key))
        for net in self.inputs:
            if net in self.driver:
                fail(f"input port {self.net_names[net]} is driven inside the block")
        self.instance_index = {name: index for index, (_, name, _) in enumerate(self.cells)}

        # Registers of the chains
        registers, lockups = read_chains(chains_path)
        self.scan = {}
        for chain, name, cell in registers:
            index = self.instance_index.get(name)
            if index is None:
                fail(f"chain {chain} names register {name}, which is not in the netlist")
            if self.cells[index][2].kind != "flop":
                fail(f"chain {chain} names {name}, a {self.cells[index][0]}, which is no flip-flop")
            if name in self.scan:
                fail(f"register {name} is on two chains")
            self.scan[name] = index
        self.lockups = set()
        for chain, name, cell in lockups:
            if name not in self.instance_index:
                fail(f"chain {chain} names lockup latch {name}, which is not in the netlist")
            self.lockups.add(self.instance_index[name])
        off_chain = [name for cell, name, model in self.cells
                     if model.kind == "flop" and "SI" in model.cell.pins and name not in self.scan]
        if off_chain:
            fail(f"{len(off_chain)} scan flip-flops of the netlist are on no chain, first {off_chain[0]}")

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index

    def pin_net(self, index, pin):
        entry = self.connections[index].get(pin)
        return entry[1] if entry else None

    # ------------------------------------------------------------------------
    # Logic nodes in evaluation order
    # ------------------------------------------------------------------------
    def build(self):
        self.nodes = []
        self.instance_nodes = {}
        self.gate_enable = {}
        for index, (cell, name, model) in enumerate(self.cells):
            if model.kind in ("logic", "latch", "gate"):
                for pin, (inputs, evaluate) in model.outputs.items():
                    out = self.pin_net(index, pin)
                    if out is None:
                        continue
                    self.add_node(index, out, inputs, evaluate)
            if model.kind == "gate":
                inputs, evaluate = model.enable
                self.gate_enable[index] = self.net(f"{name}/enable")
                self.add_node(index, self.gate_enable[index], inputs, evaluate)
        self.fanout = {}
        for number, (index, out, nets, pins, evaluate) in enumerate(self.nodes):
            for net in set(nets):
                self.fanout.setdefault(net, []).append(number)
        self.order, self.level = self.levelize()
        self.producer = {out: number for number, (_, out, _, _, _) in enumerate(self.nodes)}

    def add_node(self, index, out, inputs, evaluate):
        nets = []
        for pin in inputs:
            net = self.pin_net(index, pin)
            nets.append(self.net(f"{self.cells[index][1]}/{pin}/open") if net is None else net)
        self.instance_nodes.setdefault(index, []).append(len(self.nodes))
        self.nodes.append((index, out, tuple(nets), tuple(inputs), evaluate))
        if out in self.driver and self.driver[out][0] != index:
            fail(f"net {self.net_names[out]} has two drivers")

    def levelize(self):
        producer = {out: number for number, (_, out, _, _, _) in enumerate(self.nodes)}
        waiting = [0] * len(self.nodes)
        for number, (_, _, nets, _, _) in enumerate(self.nodes):
            waiting[number] = sum(1 for net in set(nets) if net in producer)
        level = [0] * len(self.nodes)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for follower in self.fanout.get(self.nodes[number][1], []):
                level[follower] = max(level[follower], level[number] + 1)
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(order) != len(self.nodes):
            stuck = next(number for number, count in enumerate(waiting) if count > 0)
            fail(f"combinational loop through {self.cells[self.nodes[stuck][0]][1]}")
        order.sort(key=lambda number: level[number])
        return order, level

    # ------------------------------------------------------------------------
    # Clocks, clock gates and registers
    # ------------------------------------------------------------------------
    def classify(self):
        clock_ports = set()
        self.registers = {}
        for index, (cell, name, model) in enumerate(self.cells):
            if model.kind != "flop":
                continue
            clock = self.pin_net(index, next(iter(model.clock_pins)))
            port, gates, inverted = self.trace_clock(clock, name)
            clock_ports.add(port)
            self.registers[index] = (port, gates, inverted)
            if name in self.scan and (port != CAPTURE_CLOCK or inverted):
                fail(f"scan register {name} is clocked by {'inverted ' if inverted else ''}{port}, not by {CAPTURE_CLOCK}")

        # Nets of the clock trees, from each clock port through buffers,
        # inverters and clock gates
        self.clock_nets = {}
        pending = [(self.net_index[port], port) for port in sorted(clock_ports)]
        while pending:
            net, port = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = port
            for index, pin in self.sinks.get(net, []):
                model = self.cells[index][2]
                if model.kind == "gate" and pin in model.clock_pins or model.kind == "logic" and model.passes(pin):
                    pending += [(self.pin_net(index, out), port) for out in model.outputs if self.pin_net(index, out) is not None]

        # Clock nets that reach no register, only table clock pins
        self.table_clock_nets = set()
        for net in self.clock_nets:
            pending, seen, registers = [net], set(), False
            while pending and not registers:
                current = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                for index, pin in self.sinks.get(current, []):
                    model = self.cells[index][2]
                    if model.kind in ("flop", "latch"):
                        registers = True
                    elif model.kind in ("logic", "gate"):
                        pending += [self.pin_net(index, out) for out in model.outputs if self.pin_net(index, out) in self.clock_nets]
            if not registers:
                self.table_clock_nets.add(net)

        # Scan enable network
        self.scan_enable_nets = set()
        pending = [self.net_index["scan_en"]]
        while pending:
            net = pending.pop()
            if net in self.scan_enable_nets:
                continue
            self.scan_enable_nets.add(net)
            for index, pin in self.sinks.get(net, []):
                model = self.cells[index][2]
                if model.kind == "logic" and model.passes(pin):
                    pending += [self.pin_net(index, out) for out in model.outputs if self.pin_net(index, out) is not None]

    def trace_clock(self, net, name):
        gates = []
        inverted = False
        for _ in range(200):
            if net is None:
                break
            if net not in self.driver:
                if net in self.inputs:
                    return self.net_names[net], gates, inverted
                break
            index, pin = self.driver[net]
            model = self.cells[index][2]
            if model.kind == "gate":
                gates.append(self.gate_enable[index])
                net = self.pin_net(index, next(iter(model.clock_pins)))
            elif model.kind == "logic" and len(model.inputs) == 1 and model.passes(model.inputs[0]):
                inverted ^= model.passes(model.inputs[0]) < 0
                net = self.pin_net(index, model.inputs[0])
            else:
                break
        fail(f"the clock of register {name} cannot be traced to a port through buffers and clock gates")

    # ------------------------------------------------------------------------
    # Structural reach of each net, for the classes of undetected faults
    # ------------------------------------------------------------------------
    def reach(self):
        self.ends = {}
        self.sources = {}
        for net, sinks in self.sinks.items():
            mask = 0
            for index, pin in sinks:
                model = self.cells[index][2]
                base = pin.split("[")[0]
                if base in model.clock_pins:
                    continue
                if model.kind == "flop":
                    if self.cells[index][1] not in self.scan:
                        mask |= ENDS_NONSCAN
                    else:
                        mask |= {"SI": ENDS_SCAN_IN, "SE": ENDS_SCAN_ENABLE}.get(pin, ENDS_DATA)
                elif model.kind == "macro":
                    mask |= ENDS_TABLE
            self.ends[net] = mask
        for index, (port, gates, inverted) in self.registers.items():
            for gate in gates:
                self.ends[gate] = self.ends.get(gate, 0) | (ENDS_DATA if self.cells[index][1] in self.scan else ENDS_NONSCAN)
        for net in self.outputs:
            self.ends[net] = self.ends.get(net, 0) | (ENDS_SCAN_OUT if UNOBSERVED_PORTS.match(self.net_names[net]) else ENDS_DATA)
        for number in reversed(self.order):
            _, out, nets, _, _ = self.nodes[number]
            for net in nets:
                self.ends[net] = self.ends.get(net, 0) | self.ends.get(out, 0)

        for net in self.inputs:
            self.sources[net] = FROM_CONSTANT if self.net_names[net] in CAPTURE_PINS else FROM_RANDOM
        for index, (cell, name, model) in enumerate(self.cells):
            if model.kind in ("flop", "macro"):
                kind = FROM_TABLE if model.kind == "macro" else FROM_RANDOM if name in self.scan else FROM_NONSCAN
                for key, (pin, net) in self.connections[index].items():
                    if model.cell.pins[pin] == "output":
                        self.sources[net] = kind
        for number in self.order:
            _, out, nets, _, _ = self.nodes[number]
            mask = 0
            for net in nets:
                mask |= self.sources.get(net, FROM_UNDRIVEN)
            self.sources[out] = mask if nets else FROM_CONSTANT

    def cone(self):
        """Logic that feeds the registers off the chains while the chains shift."""
        producer = {out: number for number, (_, out, _, _, _) in enumerate(self.nodes)}
        self.precondition_instances = set()
        pending = []
        for index, (port, gates, inverted) in self.registers.items():
            if self.cells[index][1] in self.scan:
                continue
            self.precondition_instances.add(index)
            model = self.cells[index][2]
            pending += [self.pin_net(index, pin) for pin in model.data_pins] + list(gates)
        self.precondition_nets = set()
        chosen = set()
        while pending:
            net = pending.pop()
            if net is None or net in self.precondition_nets:
                continue
            self.precondition_nets.add(net)
            number = producer.get(net)
            if number is not None and number not in chosen:
                chosen.add(number)
                self.precondition_instances.add(self.nodes[number][0])
                pending += list(self.nodes[number][2])
        self.precondition_order = [number for number in self.order if number in chosen]

    def joined_redundant(self, fault):
        """True when a fault on an input cannot change the cell's outputs
        because the net on that pin also drives another input of the cell."""
        index, pin, net, output, value = fault
        model = self.cells[index][2]
        if output or model.kind not in ("logic", "latch", "gate"):
            return False
        nets = {}
        for input_pin in model.inputs:
            nets.setdefault(self.pin_net(index, input_pin), []).append(input_pin)
        if len(nets.get(net, [])) < 2:
            return False

        # Every combination of the cell's distinct input nets, one a bit
        distinct = list(nets)
        size = 1 << len(distinct)
        words = max(1, size // WORD)
        bits = np.arange(words * WORD, dtype=np.uint64) % np.uint64(size)
        K1 = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        K0 = np.zeros(words, dtype=np.uint64)
        table = {}
        for position, distinct_net in enumerate(distinct):
            column = (bits >> np.uint64(position)) & np.uint64(1)
            packed = np.zeros(words, dtype=np.uint64)
            for offset in range(WORD):
                packed |= column[offset::WORD] << np.uint64(offset)
            table[distinct_net] = packed
        stuck = (K1, K0) if value else (K0, K1)
        for _, out, node_nets, node_pins, evaluate in (self.nodes[number] for number in self.instance_nodes.get(index, ())):
            good, bad = [], []
            for node_pin, node_net in zip(node_pins, node_nets):
                rails = (table[node_net], ~table[node_net])
                good += rails
                bad += stuck if node_pin == pin else rails
            if not all(np.array_equal(a, b) for a, b in zip(evaluate(K1, K0, *good), evaluate(K1, K0, *bad))):
                return False
        return True

    def site_ends(self, fault):
        index, pin, net, output, _ = fault
        model = self.cells[index][2]
        if output:
            mask = self.ends.get(net, 0)
            if model.kind == "flop" and self.cells[index][1] in self.scan:
                mask |= ENDS_DATA
            return mask
        if model.kind in ("logic", "latch", "gate"):
            mask = 0
            for number in self.instance_nodes.get(index, []):
                mask |= self.ends.get(self.nodes[number][1], 0)
            return mask
        if model.kind == "flop":
            if self.cells[index][1] not in self.scan:
                return ENDS_NONSCAN
            return {"SI": ENDS_SCAN_IN, "SE": ENDS_SCAN_ENABLE}.get(pin, ENDS_DATA)
        return ENDS_TABLE


# ----------------------------------------------------------------------------
# Fault simulation
# ----------------------------------------------------------------------------
def first_set(words):
    """Index of the first set bit across the words, or -1."""
    hits = np.flatnonzero(words)
    if hits.size == 0:
        return -1
    word = int(words[hits[0]])
    return int(hits[0]) * WORD + (word & -word).bit_length() - 1


def opener(evaluate, control):
    def opened(K1, K0, *arguments):
        one, zero = evaluate(K1, K0, *arguments)
        return one | control, zero & ~control
    return opened


class Simulator:
    """Good machine and single-fault runs of one launch and capture cycle."""

    def __init__(self, design, patterns, seed, bypass=False, opened=()):
        self.design = design
        self.bypass = bypass
        self.words = patterns // WORD
        self.K1 = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.K0 = np.zeros(self.words, dtype=np.uint64)
        generator = np.random.default_rng(seed)
        count = len(design.net_names)
        one = np.zeros((count, self.words), dtype=np.uint64)
        zero = np.zeros((count, self.words), dtype=np.uint64)
        self.preset_state = self.precondition()

        # Primary inputs as the tester drives them in capture
        for net in design.inputs:
            name = design.net_names[net]
            if name in CAPTURE_PINS:
                (one if CAPTURE_PINS[name] else zero)[net] = self.K1
            else:
                one[net] = generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
                zero[net] = ~one[net]

        # Registers: random loads on the chains, the state that shift leaves
        # in the others
        self.state = {}
        for index, (cell, name, model) in enumerate(design.cells):
            if model.kind == "flop":
                if name in design.scan:
                    high = generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
                    state = (high, ~high)
                else:
                    high, low = self.preset_state[index]
                    state = (np.full(self.words, high), np.full(self.words, low))
                self.state[index] = state
                for pin, (_, evaluate) in model.outputs.items():
                    net = design.pin_net(index, pin)
                    if net is not None:
                        one[net], zero[net] = evaluate(self.K1, self.K0, *state)
            elif model.kind == "macro" and bypass:
                for key, (pin, net) in design.connections[index].items():
                    if model.cell.pins[pin] == "output":
                        one[net] = generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
                        zero[net] = ~one[net]
        # A control point ORs a scan cell's random value into the enable of
        # each clock gate named
        self.evaluate = [node[4] for node in design.nodes]
        for gate in opened:
            number = design.producer[design.gate_enable[gate]]
            control = generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)
            self.evaluate[number] = opener(self.evaluate[number], control)

        self.one, self.zero = one, zero
        self.good_one = list(one)
        self.good_zero = list(zero)
        for number in design.order:
            index, out, nets, _, _ = design.nodes[number]
            arguments = []
            for net in nets:
                arguments += (self.good_one[net], self.good_zero[net])
            one[out], zero[out] = self.evaluate[number](self.K1, self.K0, *arguments)

        # Observation points
        self.observed = set(net for net in design.outputs if not UNOBSERVED_PORTS.match(design.net_names[net]))
        if bypass:
            for index, (cell, name, model) in enumerate(design.cells):
                if model.kind == "macro":
                    for key, (pin, net) in design.connections[index].items():
                        if model.cell.pins[pin] == "input" and pin not in model.clock_pins:
                            self.observed.add(net)
        self.captures = {}
        self.capture_of = {}
        for name, index in design.scan.items():
            model = design.cells[index][2]
            nets = [design.pin_net(index, pin) for pin in model.data_pins]
            gates = design.registers[index][1]
            self.captures[index] = (nets, gates)
            for net in set(nets) | set(gates):
                self.capture_of.setdefault(net, []).append(index)
        self.good_capture = {index: self.capture(index) for index in self.captures}

    # ------------------------------------------------------------------------
    def capture(self, index, faulty=None, pin=None, value=None, opened=False):
        """The value a scan register shows after capture, as its output pin,
        or the value it would take with its clock gates open."""
        model = self.design.cells[index][2]
        nets, gates = self.captures[index]
        faulty = faulty or {}
        arguments = []
        for data_pin, net in zip(model.data_pins, nets):
            if data_pin == pin:
                arguments += (self.K1, self.K0) if value else (self.K0, self.K1)
            else:
                arguments += faulty.get(net) or (self.good_one[net], self.good_zero[net])
        next1, next0 = model.next_state[1](self.K1, self.K0, *arguments)
        old1, old0 = self.state[index]
        enable1, enable0 = self.K1, self.K0
        for gate in () if opened else gates:
            gate1, gate0 = faulty.get(gate) or (self.good_one[gate], self.good_zero[gate])
            enable1, enable0 = enable1 & gate1, enable0 | gate0
        state1 = (enable1 & next1) | (enable0 & old1) | (next1 & old1)
        state0 = (enable1 & next0) | (enable0 & old0) | (next0 & old0)
        _, evaluate = next(iter(model.outputs.values()))
        return evaluate(self.K1, self.K0, state1, state0)

    # ------------------------------------------------------------------------
    def precondition(self, fault=None):
        """State of the registers off the chains after a few shift cycles."""
        design = self.design
        K1, K0 = np.full(1, np.uint64(0xFFFFFFFFFFFFFFFF)), np.zeros(1, dtype=np.uint64)
        X = (K0, K0)
        forced = None
        if fault is not None and fault[3]:
            forced = (fault[2], (K1, K0) if fault[4] else (K0, K1))
        values = {}
        for net in design.inputs:
            name = design.net_names[net]
            values[net] = ((K1, K0) if SHIFT_PINS[name] else (K0, K1)) if name in SHIFT_PINS else X
        registers = [index for index in design.registers if design.cells[index][1] not in design.scan]
        state = {index: X for index in registers}

        def substitute(index, pins, nets):
            arguments = []
            for pin, net in zip(pins, nets):
                if fault is not None and not fault[3] and fault[0] == index and fault[1] == pin:
                    arguments += (K1, K0) if fault[4] else (K0, K1)
                elif forced is not None and net == forced[0]:
                    arguments += forced[1]
                else:
                    arguments += values.get(net, X)
            return arguments

        for cycle in range(SHIFT_CYCLES + 1):
            for index in registers:
                model = design.cells[index][2]
                for pin, (_, evaluate) in model.outputs.items():
                    net = design.pin_net(index, pin)
                    if net is not None:
                        values[net] = evaluate(K1, K0, *state[index])
            if forced is not None:
                values[forced[0]] = forced[1]
            for number in design.precondition_order:
                index, out, nets, pins, evaluate = design.nodes[number]
                values[out] = evaluate(K1, K0, *substitute(index, pins, nets))
                if forced is not None and out == forced[0]:
                    values[out] = forced[1]
            if cycle == SHIFT_CYCLES:
                break
            new = {}
            for index in registers:
                model = design.cells[index][2]
                port, gates, _ = design.registers[index]
                nets = [design.pin_net(index, pin) for pin in model.data_pins]
                arguments = substitute(index, model.data_pins, nets)
                old1, old0 = state[index]
                if port == CAPTURE_CLOCK:
                    next1, next0 = model.next_state[1](K1, K0, *arguments)
                    enable1, enable0 = K1, K0
                    for gate in gates:
                        gate1, gate0 = values.get(gate, X)
                        enable1, enable0 = enable1 & gate1, enable0 | gate0
                    old1 = (enable1 & next1) | (enable0 & old1) | (next1 & old1)
                    old0 = (enable1 & next0) | (enable0 & old0) | (next0 & old0)
                clear = model.asynchronous.get("clear")
                preset = model.asynchronous.get("preset")
                clear1, clear0 = clear[1](K1, K0, *arguments) if clear else (K0, K1)
                preset1, preset0 = preset[1](K1, K0, *arguments) if preset else (K0, K1)
                state1 = clear0 & (preset1 | old1)
                state0 = preset0 & (clear1 | old0)
                if model.both_act == "H":
                    state1 = state1 | (clear1 & preset1)
                elif model.both_act == "L":
                    state0 = state0 | (clear1 & preset1)
                new[index] = (state1, state0)
            state = new
        return {index: (state[index][0][0], state[index][1][0]) for index in registers}

    # ------------------------------------------------------------------------
    def differs(self, value, net):
        return not (np.array_equal(value[0], self.good_one[net]) and np.array_equal(value[1], self.good_zero[net]))

    def run(self, fault):
        """First detecting pattern of a fault (-1 if none), whether a closed
        clock gate stopped it, and the nets where it showed against known
        good values."""
        design = self.design
        index, pin, net, output, value = fault
        stuck = (self.K1, self.K0) if value else (self.K0, self.K1)
        model = design.cells[index][2]
        scan_register = model.kind == "flop" and design.cells[index][1] in design.scan
        faulty = {}
        heap = []
        queued = set()
        captures = set()
        observed = set()
        level = design.level

        def change(changed, new):
            faulty[changed] = new
            for number in design.fanout.get(changed, ()):
                if number not in queued:
                    queued.add(number)
                    heapq.heappush(heap, (level[number], number))
            captures.update(self.capture_of.get(changed, ()))
            if changed in self.observed:
                observed.add(changed)

        # Registers off the chains that the fault sets otherwise during shift
        if net in design.precondition_nets or index in design.precondition_instances:
            for register, (high, low) in self.precondition(fault).items():
                if (high, low) == self.preset_state[register]:
                    continue
                state = (np.full(self.words, high), np.full(self.words, low))
                for out_pin, (_, evaluate) in design.cells[register][2].outputs.items():
                    out = design.pin_net(register, out_pin)
                    if out is not None:
                        new = evaluate(self.K1, self.K0, *state)
                        if self.differs(new, out):
                            change(out, new)

        if output:
            if net is not None and self.differs(stuck, net):
                change(net, stuck)
        elif model.kind in ("logic", "latch", "gate"):
            for number in design.instance_nodes.get(index, ()):
                queued.add(number)
                heapq.heappush(heap, (level[number], number))
        elif scan_register:
            captures.add(index)

        while heap:
            _, number = heapq.heappop(heap)
            node_index, out, nets, pins, _ = design.nodes[number]
            evaluate = self.evaluate[number]
            if output and out == net:
                continue
            arguments = []
            for node_pin, node_net in zip(pins, nets):
                if not output and node_index == index and node_pin == pin:
                    arguments += stuck
                else:
                    arguments += faulty.get(node_net) or (self.good_one[node_net], self.good_zero[node_net])
            new = evaluate(self.K1, self.K0, *arguments)
            if self.differs(new, out):
                change(out, new)

        # Detection where good and faulty values are both known and differ
        first = -1
        checks = [(faulty[point], (self.good_one[point], self.good_zero[point])) for point in observed]
        gated = False
        for register in captures:
            branch = not output and register == index
            checks.append((self.capture(register, faulty, pin if branch else None, value), self.good_capture[register]))
            if not gated:
                new1, new0 = self.capture(register, faulty, pin if branch else None, value, opened=True)
                old1, old0 = self.capture(register, None, None, None, opened=True)
                gated = bool(((old1 & new0) | (old0 & new1)).any())
        if output and scan_register:
            checks.append((stuck, self.good_capture[index]))
        for (faulty1, faulty0), (good1, good0) in checks:
            found = first_set((good1 & faulty0) | (good0 & faulty1))
            if found >= 0 and (first < 0 or found < first):
                first = found
        seen = []
        if first < 0:
            for point, (faulty1, faulty0) in faulty.items():
                if ((self.good_one[point] & faulty0) | (self.good_zero[point] & faulty1)).any():
                    seen.append(point)
        return first, gated and first < 0, seen


    # ------------------------------------------------------------------------
    def run_whole(self, fault):
        """First detecting pattern with every node evaluated again, to check
        the event-driven run."""
        design = self.design
        index, pin, net, output, value = fault
        stuck = (self.K1, self.K0) if value else (self.K0, self.K1)
        one, zero = self.one.copy(), self.zero.copy()
        if net in design.precondition_nets or index in design.precondition_instances:
            for register, (high, low) in self.precondition(fault).items():
                state = (np.full(self.words, high), np.full(self.words, low))
                for out_pin, (_, evaluate) in design.cells[register][2].outputs.items():
                    out = design.pin_net(register, out_pin)
                    if out is not None:
                        one[out], zero[out] = evaluate(self.K1, self.K0, *state)
        if output and net is not None:
            one[net], zero[net] = stuck
        for number in design.order:
            node_index, out, nets, pins, _ = design.nodes[number]
            if output and out == net:
                continue
            arguments = []
            for node_pin, node_net in zip(pins, nets):
                arguments += stuck if not output and node_index == index and node_pin == pin else (one[node_net], zero[node_net])
            one[out], zero[out] = self.evaluate[number](self.K1, self.K0, *arguments)
        everything = {node_net: (one[node_net], zero[node_net]) for node_net in range(len(design.net_names))}
        checks = [((one[point], zero[point]), (self.good_one[point], self.good_zero[point])) for point in self.observed]
        for register in self.captures:
            branch = not output and register == index
            checks.append((self.capture(register, everything, pin if branch else None, value), self.good_capture[register]))
        if output and design.cells[index][2].kind == "flop" and design.cells[index][1] in design.scan:
            checks.append((stuck, self.good_capture[index]))
        found = [first_set((good1 & faulty0) | (good0 & faulty1)) for (faulty1, faulty0), (good1, good0) in checks]
        return min([first for first in found if first >= 0], default=-1)


# ----------------------------------------------------------------------------
# Sample, workers and classes
# ----------------------------------------------------------------------------
SIMULATOR = None


def simulate_chunk(chunk):
    return [(number, SIMULATOR.run(fault)) for number, fault in chunk]


def simulate_all(simulator, faults, threads, deadline):
    """Runs the faults in worker processes; {number: (first pattern, gated, seen nets)}."""
    global SIMULATOR
    SIMULATOR = simulator
    items = sorted(faults.items())
    chunks = [items[start:start + 50] for start in range(0, len(items), 50)]
    results = {}
    if threads <= 1:
        for chunk in chunks:
            results.update(simulate_chunk(chunk))
            if time.time() > deadline:
                fail("the time limit ran out during fault simulation")
        return results
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        pending = pool.map_async(simulate_chunk, chunks)
        try:
            done = pending.get(timeout=max(1.0, deadline - time.time()))
        except multiprocessing.TimeoutError:
            pool.terminate()
            fail("the time limit ran out during fault simulation")
    for batch in done:
        results.update(batch)
    return results


def universe(design, left_out=frozenset()):
    faults = []
    for index, (cell, name, model) in enumerate(design.cells):
        if model.kind == "macro" or index in left_out:
            continue
        for key, (pin, net) in sorted(design.connections[index].items()):
            output = model.cell.pins[pin] == "output"
            faults += [(index, key, net, output, 0), (index, key, net, output, 1)]
    return faults


# Cells whose faults no pattern can reach by design, such as spare gates
# with open outputs, are left out by name, and each pattern must match
def leave_out(design, patterns):
    left_out = set()
    counts = []
    for pattern in patterns:
        matched = {index for index, (_, name, model) in enumerate(design.cells)
                   if model.kind != "macro" and fnmatch.fnmatchcase(name, pattern)}
        if not matched:
            fail(f"no cell of the netlist matches '{pattern}' to leave out")
        counts.append((pattern, len(matched), sum(2 * len(design.connections[index]) for index in matched)))
        left_out |= matched
    return left_out, counts


def wilson(hits, total, z=1.959964):
    if total == 0:
        return 0.0, 0.0
    share = hits / total
    centre = (share + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(share * (1 - share) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return centre - half, centre + half


CLASSES = [
    ("detected", "detected in capture"),
    ("clock", "clk tree and clock pins, found by the chain test"),
    ("shift", "scan shift path (SI pins, lockups, scan_out), found by the chain test"),
    ("enable", "scan enable network held low in capture, found by the chain test"),
    ("table_clock", "clk branches that reach only table clock pins"),
    ("tap_clock", "tck tree and clock pins, TAP held in reset"),
    ("table_inputs", "ends only at table inputs"),
    ("nonscan_inputs", "ends only at TAP and synchronizer registers"),
    ("no_load", "drives nothing"),
    ("unknown_table", "never set against its stuck value, table read data unknown"),
    ("unknown_tap", "never set against its stuck value, TAP registers not reset"),
    ("held", "held constant by test pins, tie cells or the TAP in reset"),
    ("redundant", "constant in every pattern although fed by random values"),
    ("joined", "input joined to another input of its cell, which hides the fault"),
    ("masked", "set and observable, blocked by the tables' unknown read data"),
    ("gated", "set and observable, reaches registers only while their clock gate is closed"),
    ("resistant", "set and observable, not seen by random patterns"),
]
CHAIN_TEST = ("clock", "shift", "enable")
UNSIMULATED = ("detected", "clock", "table_clock", "tap_clock")


def classify_fault(design, simulator, fault, first):
    index, pin, net, output, value = fault
    if net in design.clock_nets:
        if design.clock_nets[net] != CAPTURE_CLOCK:
            return "tap_clock"
        return "table_clock" if net in design.table_clock_nets else "clock"
    if first >= 0:
        return "detected"
    ends = design.site_ends(fault)
    if net in design.scan_enable_nets:
        return "enable"
    if not ends & (ENDS_DATA | ENDS_SCAN_ENABLE):
        if ends & ENDS_TABLE:
            return "table_inputs"
        if ends & ENDS_NONSCAN:
            return "nonscan_inputs"
        if ends & (ENDS_SCAN_IN | ENDS_SCAN_OUT):
            return "shift"
        return "no_load"
    if design.joined_redundant(fault):
        return "joined"
    good1, good0 = simulator.good_one[net], simulator.good_zero[net]
    if not (good0 if value else good1).any():
        sources = design.sources.get(net, FROM_UNDRIVEN)
        if not ((good1 | good0) == simulator.K1).all():
            return "unknown_table" if sources & FROM_TABLE else "unknown_tap"
        return "redundant" if sources & FROM_RANDOM else "held"
    return "resistant"


def rarely_open(design, simulator, share):
    """Clock gates of scan registers that open in fewer than share of the patterns."""
    gates = []
    for index, net in sorted(design.gate_enable.items()):
        if not any(net in gated for _, gated, _ in design.registers.values()):
            continue
        opened = sum(bin(int(word)).count("1") for word in simulator.good_one[net])
        if opened < share * simulator.words * WORD:
            gates.append((index, opened))
    return gates


def observe_points(seen, limit):
    """Nets that, captured by an added scan cell, would show most faults."""
    covers = {}
    for number, nets in seen.items():
        for net in nets:
            covers.setdefault(net, set()).add(number)
    chosen = []
    left = set(seen)
    while covers and len(chosen) < limit:
        net = max(covers, key=lambda candidate: (len(covers[candidate] & left), -candidate))
        gain = covers[net] & left
        if not gain:
            break
        left -= gain
        chosen.append((net, len(gain)))
        del covers[net]
    return chosen


def describe(design, net):
    name = design.net_names[net]
    if net in design.driver:
        index, pin = design.driver[net]
        return f"{name}, {design.cells[index][0]} {design.cells[index][1]} {pin}"
    return name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--macros", default="fakeram_256x64")
    parser.add_argument("--faults", type=int, default=4000)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--gate-share", type=float, default=0.01)
    parser.add_argument("--observe-points", type=int, default=16)
    parser.add_argument("--cross-check", type=int, default=0)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--report", default="")
    parser.add_argument("--listing", default="")
    parser.add_argument("--leave-out", action="append", default=[])
    arguments = parser.parse_args()
    started = time.time()
    deadline = started + arguments.timeout
    if arguments.patterns < WORD or arguments.patterns % WORD:
        fail(f"--patterns must be a multiple of {WORD}")

    # Design
    cells = library(arguments.platform, arguments.macros.split(","))
    design = Design(arguments.netlist, arguments.chains, cells)
    design.build()
    design.classify()
    design.cone()
    design.reach()

    # Sample
    left_out, left_counts = leave_out(design, arguments.leave_out)
    faults = universe(design, left_out)
    generator = np.random.default_rng(arguments.seed)
    count = min(arguments.faults, len(faults))
    picked = sorted(generator.choice(len(faults), size=count, replace=False).tolist())
    sample = {number: faults[number] for number in picked}
    simulate = {number: fault for number, fault in sample.items() if fault[2] not in design.clock_nets}

    # Tester view
    tester = Simulator(design, arguments.patterns, arguments.seed)
    results = simulate_all(tester, simulate, arguments.threads, deadline)
    classes = {number: classify_fault(design, tester, fault, results.get(number, (-1,))[0])
               for number, fault in sample.items()}

    # The first faults of the sample once more, every node evaluated
    checked = sorted(simulate)[:arguments.cross_check]
    for number in checked:
        whole = tester.run_whole(simulate[number])
        if whole != results[number][0]:
            index, pin, _, _, value = simulate[number]
            fail(f"cross-check: {design.cells[index][1]} {pin} stuck at {value} first shows at pattern "
                 f"{results[number][0]} event by event and at {whole} with every node evaluated")
        if time.time() > deadline:
            fail("the time limit ran out during the cross-check")

    # Other views, run on what the tester view leaves: a table bypass,
    # control points on clock gates that hardly open, and both
    rare = rarely_open(design, tester, arguments.gate_share)
    opened = [index for index, _ in rare]
    left = {number: sample[number] for number, name in classes.items() if name not in UNSIMULATED}
    views = {}
    for label, bypass, gates in (("bypass", True, ()), ("control", False, opened), ("both", True, opened)):
        simulator = Simulator(design, arguments.patterns, arguments.seed, bypass=bypass, opened=gates)
        views[label] = simulate_all(simulator, left, arguments.threads, deadline)
    for number, name in classes.items():
        if name == "resistant" and views["bypass"][number][0] >= 0:
            classes[number] = "masked"
        elif name == "resistant" and results[number][1]:
            classes[number] = "gated"

    # Observe points for what no view detects
    remaining = {number: views["both"][number][2] for number in left
                 if views["both"][number][0] < 0 and classes[number] not in CHAIN_TEST}
    points = observe_points(remaining, arguments.observe_points)

    # Report
    lines = []
    add = lines.append
    pins = sum(len(connected) for index, connected in enumerate(design.connections)
               if design.cells[index][2].kind != "macro" and index not in left_out)
    logic_cells = sum(1 for index, (_, _, model) in enumerate(design.cells) if model.kind != "macro" and index not in left_out)
    add(f"{TAG}: netlist {arguments.netlist}")
    add(f"{TAG}: chains {arguments.chains}, {len(design.scan)} scan registers, {len(design.lockups)} lockup latches")
    add(f"{TAG}: universe {len(faults)} stuck-at faults, uncollapsed, on {pins} connected pins of {logic_cells} cells")
    for pattern, cells_out, faults_out in left_counts:
        add(f"{TAG}: left out {cells_out} cells matching '{pattern}', {faults_out} stuck-at faults")
    if left_out:
        left_faults = sum(2 * len(design.connections[index]) for index in left_out)
        add(f"{TAG}: left out {len(left_out)} cells in all, {left_faults} stuck-at faults, "
            f"{100.0 * left_faults / (left_faults + len(faults)):.2f}% of the faults with them")
    add(f"{TAG}: sample {count} faults (seed {arguments.seed}), {len(simulate)} simulated with "
        f"{arguments.patterns} random patterns")
    add("")
    tally = {name: 0 for name, _ in CLASSES}
    for name in classes.values():
        tally[name] += 1
    add(f"{'class':<16}  {'faults':>6}  {'share':>6}  description")
    for name, text in CLASSES:
        add(f"{name:<16}  {tally[name]:>6}  {100.0 * tally[name] / count:>5.1f}%  {text}")
    add("")

    detected = tally["detected"]
    chain = sum(tally[name] for name in CHAIN_TEST)
    add(f"{'view':<44}  {'detected':>8}  {'coverage':>8}  95% interval (Wilson)")

    def estimate(label, hits, total=count):
        low, high = wilson(hits, total)
        add(f"{label:<44}  {hits:>8}  {100.0 * hits / total:>7.2f}%  {100.0 * low:.2f}% to {100.0 * high:.2f}%")

    def gain(label):
        return sum(1 for number, result in views[label].items() if result[0] >= 0 and classes[number] not in CHAIN_TEST)

    estimate("as built, capture", detected)
    estimate("as built, capture and chain test", detected + chain)
    testable = count - tally["joined"] - tally["no_load"]
    estimate("as built, joined and unloaded set aside", detected + chain, testable)
    estimate("table bypass", detected + chain + gain("bypass"))
    estimate(f"control points on {len(opened)} clock gates", detected + chain + gain("control"))
    estimate("table bypass and control points", detected + chain + gain("both"))
    observed = sum(number for _, number in points)
    estimate(f"bypass, control and {len(points)} observe points", detected + chain + gain("both") + observed)
    add("")

    add(f"{'patterns':>8}  {'detected':>8}  {'coverage':>8}")
    firsts = [results[number][0] for number in results if classes[number] == "detected"]
    for size in sorted({WORD, *(size for size in (256, 1024) if size < arguments.patterns), arguments.patterns}):
        hits = sum(1 for first in firsts if first < size)
        add(f"{size:>8}  {hits:>8}  {100.0 * hits / count:>7.2f}%")
    add("")

    add(f"{'open':>8}  clock gate with a control point")
    for index, times in rare:
        add(f"{times:>8}  {design.cells[index][1]}")
    add("")
    add(f"{'faults':>8}  observe point on net")
    for net, number in points:
        add(f"{number:>8}  {describe(design, net)}")
    add("")
    if checked:
        add(f"{TAG}: cross-check of {len(checked)} faults with every node evaluated agrees")
    add(f"{TAG}: done in {time.time() - started:.0f} s with {arguments.threads} workers")

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(report)
    if arguments.listing:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.listing)), exist_ok=True)
        with open(arguments.listing, "w") as handle:
            handle.write(f"# {'class':<14} {'first':>6} {'bypass':>6} {'control':>7} {'both':>6}  cell instance pin fault net\n")
            for number, fault in sample.items():
                index, pin, net, output, value = fault
                firsts = [results.get(number, (-1,))[0]] + [views[label].get(number, (-1,))[0] for label in ("bypass", "control", "both")]
                handle.write(f"{classes[number]:<16} {firsts[0]:>6} {firsts[1]:>6} {firsts[2]:>7} {firsts[3]:>6}  "
                             f"{design.cells[index][0]} {design.cells[index][1]} {pin} sa{value} {design.net_names[net]}\n")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"{TAG}: cannot run: {error}")
        sys.exit(CANNOT_RUN)
    except Exception as error:
        print(f"{TAG}: cannot run: {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
