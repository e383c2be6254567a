#!/usr/bin/env python3
# Scan shift simulation through every chain of a vue_bank or vue netlist

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                  ("SEQ", "220123"), ("SIMPLE", "211120")]
THRESHOLDS = ["L", "R", "SL"]
TESTBENCH = ROOT / "tb/vue_scan_shift_tb.sv"
SRAM_MODEL = ROOT / "tb/fakeram_256x64.sv"
BANK = "vue_bank"
TOP = "vue"
CHAIN_LIMIT = 500

# Cycles shifted beyond the longest chain, so that every chain returns at
# least this many bits of its pattern
EXTRA_CYCLES = 256

# In shift mode both test controls are high.
SHIFT_PORTS = {"scan_en": 1, "scan_mode": 1}


class CheckError(Exception):
    pass


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# Liberty functions
# A function is parsed into nested tuples and evaluated with 0, 1 or None
# (unknown) on each input.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            tree = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token == "!":
            return ("not", primary())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"cannot read Liberty function '{text}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def both():
        tree = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    tree = either()
    if peek() is not None:
        raise CheckError(f"cannot read Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    if left is None or right is None:
        return None
    return left ^ right


# Liberty reading
LIBERTY_GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);")
KEPT_ATTRIBUTES = ("direction", "function", "state_function", "next_state", "clocked_on")


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as liberty:
        for line in liberty:
            if "{" in line:
                match = LIBERTY_GROUP.search(line)
                if not match:
                    raise CheckError(f"cannot read group '{line.strip()}' in {path}")
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "groups": {}}
                    cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind in ("ff", "latch", "statetable"):
                        cell["groups"][kind] = {"names": name}
            elif ":" in line and cell is not None and len(stack) in (2, 3):
                match = LIBERTY_ATTRIBUTE.search(line)
                if match:
                    key, value = match.group(1), match.group(2).strip().strip('"')
                    if len(stack) == 2:
                        cell[key] = value
                    elif key in KEPT_ATTRIBUTES:
                        kind, name = stack[-1]
                        target = cell["pins"].get(name) if kind == "pin" else cell["groups"].get(kind)
                        if target is not None:
                            target[key] = value
            for _ in range(line.count("}")):
                if stack.pop()[0] == "cell":
                    cell = None
    return cells


def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for group, version in LIBERTY_GROUPS:
            stem = f"asap7sc7p5t_{group}_{threshold}VT_TT_nldm_{version}.lib"
            found = [LIBERTY_DIR / name for name in (stem, stem + ".gz") if (LIBERTY_DIR / name).exists()]
            if not found:
                raise CheckError(f"no Liberty file {stem} in {LIBERTY_DIR}")
            files.append(found[0])
    return files


def classify(name, cell):
    # Each cell becomes a kind (logic, scan, flop, latch, gate) with its
    # output functions. A scan flop also gets the parity from SI to each
    # output with SE high.
    pins = {pin: data["direction"] for pin, data in cell["pins"].items()
            if data.get("direction") in ("input", "output")}
    entry = {"pins": pins, "functions": {}}
    groups = cell["groups"]
    if "clock_gating_integrated_cell" in cell:
        if set(pins) != {"CLK", "ENA", "SE", "GCLK"} or cell["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise CheckError(f"clock gate {name} is not the expected latch_posedge_precontrol cell")
        entry["kind"] = "gate"
        return entry
    if "statetable" in groups:
        raise CheckError(f"{name} has a state table and no model")
    for pin, data in cell["pins"].items():
        if data.get("direction") == "output" and "function" in data:
            entry["functions"][pin] = data["function"]
    if "ff" in groups:
        entry["kind"] = "flop"
        if "SI" in pins and "SE" in pins:
            entry["kind"] = "scan"
            entry["shift"] = shift_parity(name, groups["ff"], entry["functions"])
    elif "latch" in groups:
        entry["kind"] = "latch"
    else:
        entry["kind"] = "logic"
    return entry


def shift_parity(name, ff, functions):
    state, inverse = [word.strip() for word in ff["names"].split(",")]
    next_state = parse_function(ff["next_state"])
    parities = {}
    for pin, function in functions.items():
        output = parse_function(function)
        seen = []
        for scan_in in (0, 1):
            values = [evaluate(next_state, {"SE": 1, "SI": scan_in, "D": data}) for data in (0, 1)]
            if None in values or values[0] != values[1]:
                raise CheckError(f"{name} does not shift SI with SE high")
            seen.append(evaluate(output, {state: values[0], inverse: 1 - values[0]}))
        if seen not in ([0, 1], [1, 0]):
            raise CheckError(f"{name} output {pin} does not follow SI with SE high")
        parities[pin] = seen[0]
    return parities


# Cell models
# Yosys writes the models from the Liberty files, without the clock gates,
# whose state table it does not read. The gates get a latch model here.
GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_library(directory):
    files = liberty_files()
    script = Path(__file__).read_bytes()
    key = hashlib.sha256(script + "".join(f"{path}:{path.stat().st_mtime}" for path in files).encode()).hexdigest()
    table_file = directory / "cells.json"
    models_file = directory / "cells.v"
    if table_file.exists() and models_file.exists():
        table = json.loads(table_file.read_text())
        if table.get("key") == key:
            return table["cells"], models_file
    directory.mkdir(parents=True, exist_ok=True)
    print(f"cell models from {len(files)} Liberty files in {LIBERTY_DIR}")

    cells = {}
    for path in files:
        for name, cell in read_liberty(path).items():
            cells[name] = classify(name, cell)

    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
    yosys_models = directory / "yosys_cells.v"
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {yosys_models}"],
        directory / "yosys.log", 600)
    models = split_modules(yosys_models.read_text())
    for name, cell in cells.items():
        if cell["kind"] == "gate":
            models[name] = GATE_MODEL.format(name=name)
        elif name not in models:
            raise CheckError(f"Yosys wrote no model of {name}")
    with open(models_file, "w") as output:
        output.write("// Generated by scripts/scan_shift.py from the ASAP7 Liberty files\n")
        for name in sorted(models):
            output.write(models[name])
    table_file.write_text(json.dumps({"key": key, "cells": cells}))
    return cells, models_file


def split_modules(text):
    models = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        models[match.group(1)] = match.group(0) + "\n"
    return models


# Netlist reading
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    text = re.sub(r"\(\*.*?\*\)", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("name", match.group(1), match.start(), match.end()))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2), match.start(), match.end()))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3), match.start(), match.end()))
        else:
            tokens.append(("symbol", match.group(4), match.start(), match.end()))
    tokens.append(("end", None, len(text), len(text)))
    modules = {}
    index = 0

    def fail(message):
        line = text.count("\n", 0, tokens[index][2]) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            fail(f"expected '{value}', found '{tokens[index][1]}'")
        index += 1

    def name():
        nonlocal index
        if tokens[index][0] != "name":
            fail(f"expected a name, found '{tokens[index][1]}'")
        index += 1
        return tokens[index - 1][1]

    def number():
        nonlocal index
        if tokens[index][0] != "number":
            fail(f"expected a number, found '{tokens[index][1]}'")
        index += 1
        return int(tokens[index - 1][1])

    def constant(token):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
        if not match:
            return [str(bit) for bit in format(int(token), "032b")]
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            fail(f"constant {token} has unknown bits")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return list(format(value, f"0{width}b")[-width:])

    def expression(module):
        nonlocal index
        kind, value = tokens[index][0], tokens[index][1]
        if value == "{":
            index += 1
            bits = expression(module)
            while tokens[index][1] == ",":
                index += 1
                bits += expression(module)
            expect("}")
            return bits
        if kind == "number":
            index += 1
            return constant(value)
        net = name()
        if tokens[index][1] == "[":
            index += 1
            high = number()
            low = high
            if tokens[index][1] == ":":
                index += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return module.port_bits(net)

    module = None
    while tokens[index][0] != "end":
        word = tokens[index][1]
        if module is None:
            if word != "module":
                fail(f"expected 'module', found '{word}'")
            index += 1
            module = Module(name())
            while tokens[index][1] != ";":
                index += 1
            index += 1
        elif word == "endmodule":
            modules[module.name] = module
            module = None
            index += 1
        elif word in DECLARATIONS:
            index += 1
            bounds = None
            if tokens[index][1] == "[":
                index += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
                bounds = (msb, lsb)
            while True:
                declared = name()
                if bounds:
                    module.ranges[declared] = bounds
                if word in ("input", "output", "inout"):
                    module.ports[declared] = word
                if tokens[index][1] != ",":
                    break
                index += 1
            expect(";")
        elif word == "assign":
            index += 1
            left = expression(module)
            expect("=")
            right = expression(module)
            expect(";")
            if len(left) != len(right):
                fail("assignment of unequal widths")
            module.assigns += list(zip(left, right))
        else:
            cell = name()
            if tokens[index][1] == "#":
                fail("parameters on an instance")
            instance = Instance(cell, name())
            expect("(")
            while tokens[index][1] != ")":
                expect(".")
                pin = name()
                expect("(")
                start = tokens[index][2]
                instance.pins[pin] = [] if tokens[index][1] == ")" else expression(module)
                instance.spans[pin] = (start, tokens[index][2])
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            module.instances.append(instance)
    if module is not None:
        fail(f"module {module.name} has no endmodule")
    return modules, text


def sram_interface():
    ports = {}
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             SRAM_MODEL.read_text()):
        ports[match.group(4)] = (match.group(1), match.group(2) and (int(match.group(2)), int(match.group(3))))
    return ports


# Chain tracing
class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.length = 0
        self.parity = 0
        self.flops = []
        self.parts = []
        self.clocks = set()
        self.problem = None


class Level:
    """One netlist level, with the traced chains of its sub-level instances."""

    def __init__(self, module, cells, interfaces, sub_levels):
        self.module = module
        self.cells = cells
        self.interfaces = interfaces
        self.sub_levels = sub_levels
        self.drivers = {}
        self.values = {}
        self.clock_roots = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    if self.direction(instance, pin) == "output":
                        self.drive(net, ("cell", instance, pin_bit))

    def drive(self, net, driver):
        if net in ("0", "1"):
            return
        if net in self.drivers:
            self.drivers[net] = ("multiple", net)
        else:
            self.drivers[net] = driver

    def direction(self, instance, pin):
        if instance.cell in self.cells:
            direction = self.cells[instance.cell]["pins"].get(pin)
        elif instance.cell in self.interfaces:
            direction = self.interfaces[instance.cell].get(pin, (None,))[0]
        else:
            return None
        if direction is None:
            raise CheckError(f"{instance.cell} has no pin {pin} ({instance.name})")
        return direction

    def pin_bits(self, instance, pin, width):
        interface = self.interfaces.get(instance.cell)
        if interface and interface.get(pin, (None, None))[1]:
            msb, lsb = interface[pin][1]
            step = -1 if msb >= lsb else 1
            bits = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
            if len(bits) != width:
                raise CheckError(f"{instance.name} pin {pin} has {width} bits, {instance.cell} has {len(bits)}")
            return bits
        if width > 1:
            raise CheckError(f"{instance.name} pin {pin} has {width} bits")
        return [pin]

    def net_of(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        if not bits:
            return None
        return dict(zip(self.pin_bits(instance, pin, len(bits)), bits)).get(pin_bit)

    def static_value(self, net):
        # Value of a net in shift mode, None where it follows the flops
        if net in ("0", "1"):
            return int(net)
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver is None:
            value = None
        elif driver[0] == "port":
            value = SHIFT_PORTS.get(driver[1])
        elif driver[0] == "assign":
            value = self.static_value(driver[1])
        elif driver[0] == "cell":
            instance, pin = driver[1], driver[2]
            cell = self.cells.get(instance.cell)
            if cell and cell["kind"] == "logic" and pin in cell["functions"]:
                inputs = {name: self.static_value(self.net_of(instance, name))
                          for name, direction in cell["pins"].items() if direction == "input"}
                value = evaluate(parse_cached(cell["functions"][pin]), inputs)
        self.values[net] = value
        return value

    def clock_root(self, net):
        # Port at the root of a clock net, through buffers, inverters and gates
        start = net
        if start in self.clock_roots:
            return self.clock_roots[start]
        root = "unknown"
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "multiple":
                break
            if driver[0] == "port":
                root = re.sub(r"\[.*", "", driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            cell = self.cells.get(instance.cell)
            inputs = [pin for pin, direction in (cell or {"pins": {}})["pins"].items() if direction == "input"]
            if cell and cell["kind"] == "gate":
                net = self.net_of(instance, "CLK")
            elif cell and cell["kind"] == "logic" and len(inputs) == 1:
                net = self.net_of(instance, inputs[0])
            else:
                break
        self.clock_roots[start] = root
        return root

    def trace(self, index):
        chain = Chain(index)
        net = self.net_of_port("scan_out", index)
        place = f"scan_out[{index}]"
        visited = set()
        while chain.problem is None:
            driver = self.drivers.get(net) if net else None
            if net in ("0", "1"):
                chain.problem = f"{place} is tied to {net}"
            elif driver is None:
                chain.problem = f"{place} is open"
            elif driver[0] == "multiple":
                chain.problem = f"{place} has more than one driver"
            elif driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if match:
                    chain.source = int(match.group(1))
                    break
                chain.problem = f"{place} comes from port {driver[1]}"
            elif driver[0] == "assign":
                net = driver[1]
            else:
                instance, pin = driver[1], driver[2]
                if (instance.name, pin) in visited:
                    chain.problem = f"the chain loops at {instance.name}"
                    break
                visited.add((instance.name, pin))
                net, place = self.step(chain, instance, pin)
        chain.flops.reverse()
        chain.parts.reverse()
        return chain

    def step(self, chain, instance, pin):
        # Move back through one cell: a scan flop, a sub-level chain or a
        # gate whose other inputs are static in shift mode
        if instance.cell in self.sub_levels:
            sub_chains = self.sub_levels[instance.cell]
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                chain.problem = f"the chain runs out of {instance.name} pin {pin}"
                return None, None
            sub_chain = sub_chains[int(match.group(1))]
            if sub_chain.problem or sub_chain.source != sub_chain.index:
                chain.problem = f"{instance.name} chain {sub_chain.index} is broken"
                return None, None
            chain.parts.append((instance.name, sub_chain.index))
            chain.length += sub_chain.length
            chain.parity ^= sub_chain.parity
            for clock in sub_chain.clocks:
                chain.clocks.add(self.clock_root(self.net_of(instance, clock)))
            return self.net_of(instance, f"scan_in[{sub_chain.index}]"), f"{instance.name} scan_in[{sub_chain.index}]"
        cell = self.cells.get(instance.cell)
        if cell is None:
            chain.problem = f"the chain runs through {instance.cell} {instance.name}"
            return None, None
        if cell["kind"] == "scan":
            chain.flops.append(instance.name)
            chain.length += 1
            chain.parity ^= cell["shift"][pin]
            chain.clocks.add(self.clock_root(self.net_of(instance, "CLK")))
            return self.net_of(instance, "SI"), f"SI of {instance.name}"
        if cell["kind"] != "logic":
            chain.problem = f"the chain runs through {cell['kind']} {instance.name}"
            return None, None
        inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
        values = {name: self.static_value(self.net_of(instance, name)) for name in inputs}
        moving = [name for name in inputs if values[name] is None]
        if not moving:
            chain.problem = f"{instance.cell} {instance.name} is constant in shift mode"
            return None, None
        if len(moving) != 1:
            chain.problem = f"the chain has no single path through {instance.cell} {instance.name}"
            return None, None
        function = parse_cached(cell["functions"][pin])
        outputs = [evaluate(function, dict(values, **{moving[0]: bit})) for bit in (0, 1)]
        if outputs == [0, 1]:
            pass
        elif outputs == [1, 0]:
            chain.parity ^= 1
        else:
            chain.problem = f"{instance.cell} {instance.name} blocks the chain"
            return None, None
        return self.net_of(instance, moving[0]), f"{moving[0]} of {instance.name}"

    def net_of_port(self, port, index):
        name = f"{port}[{index}]"
        if name not in self.module.port_bits(port):
            raise CheckError(f"{self.module.name} has no port {name}")
        return name

    def chains(self):
        if "scan_in" not in self.module.ports or "scan_out" not in self.module.ports:
            raise CheckError(f"{self.module.name} has no scan_in and scan_out ports")
        width = len(self.module.port_bits("scan_out"))
        if len(self.module.port_bits("scan_in")) != width:
            raise CheckError(f"{self.module.name} has unequal scan_in and scan_out widths")
        return [self.trace(index) for index in range(width)]


PARSED = {}


def parse_cached(function):
    if function not in PARSED:
        PARSED[function] = parse_function(function)
    return PARSED[function]


def coverage(level, chains):
    # Every scan flop and every sub-level chain on exactly one chain
    problems = []
    counts = {}
    for chain in chains:
        for flop in chain.flops:
            counts[flop] = counts.get(flop, 0) + 1
    flops = [instance.name for instance in level.module.instances
             if level.cells.get(instance.cell, {}).get("kind") == "scan"]
    missing = sum(1 for flop in flops if flop not in counts)
    doubled = sum(1 for count in counts.values() if count > 1)
    plain = sum(1 for instance in level.module.instances
                if level.cells.get(instance.cell, {}).get("kind") == "flop")
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    if doubled:
        problems.append(f"{doubled} scan flops on two chains")
    if not flops and not any(chain.parts for chain in chains):
        problems.append("no scan flops")
    parts = {}
    for chain in chains:
        for part in chain.parts:
            parts[part] = parts.get(part, 0) + 1
    for instance in level.module.instances:
        if instance.cell in level.sub_levels:
            for sub_chain in level.sub_levels[instance.cell]:
                count = parts.get((instance.name, sub_chain.index), 0)
                if count != 1:
                    problems.append(f"{instance.name} chain {sub_chain.index} is on {count} chains")
    return problems, len(flops), plain


def bank_order(chains):
    # Bank chains follow the top's own chains, by instance and chain
    own = [chain.index for chain in chains if not chain.parts]
    placed = [(chain.index, chain.parts) for chain in chains if chain.parts]
    if not placed:
        return []
    expected = sorted(part for _, parts in placed for part in parts)
    first = max(own) + 1 if own else 0
    for position, (index, parts) in enumerate(sorted(placed)):
        if len(parts) != 1 or index != first + position or parts[0] != expected[position]:
            return ["bank chains are not in port order"]
    return []


def judge(chains):
    for chain in chains:
        if chain.problem is None:
            if chain.source != chain.index:
                chain.problem = f"scan_out[{chain.index}] returns scan_in[{chain.source}]"
            elif chain.length == 0:
                chain.problem = "no flops"
            elif chain.length > CHAIN_LIMIT:
                chain.problem = f"{chain.length} flops, over the limit of {CHAIN_LIMIT}"
            elif len(chain.clocks) != 1:
                chain.problem = f"crosses clocks {' '.join(sorted(chain.clocks))}"
            elif chain.flops and chain.parts:
                chain.problem = "crosses the bank boundary"


# Simulation
def simulate(work, level_name, netlists, models_file, chains, threads, cycles):
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "vue_scan_shift_tb",
               f"-GPORTS={len(chains)}", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(objects), "-o", "vue_scan_shift", str(TESTBENCH), str(models_file), str(SRAM_MODEL)]
    if level_name == TOP:
        command.append("+define+VUE_TOP")
    command += [str(path) for path in netlists]
    compile_time = run(command, work / "verilator.log", 4 * 3600)

    table = work / "chains.txt"
    table.write_text("".join(f"{chain.index} {chain.length} {chain.parity}\n" for chain in chains))
    run_time = run([str(objects / "vue_scan_shift"), f"+chains={table}", f"+cycles={cycles}",
                    "+verilator+rand+reset+2", "+verilator+seed+7"], work / "simulation.log", 3600)
    results = {}
    for line in (work / "simulation.log").read_text().splitlines():
        match = re.match(r"chain (\d+): (pass|fail)(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).lstrip(", "))
    if not re.search(r"^shift done", (work / "simulation.log").read_text(), re.M):
        raise CheckError(f"the simulation did not finish, see {work / 'simulation.log'}")
    return results, compile_time, run_time


def write_netlist(database, work):
    netlist = work / (database.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog -remove_cells {{}} {netlist}\nexit\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], work / "write_netlist.log", 900)
    return netlist


def prepare(path, work):
    path = Path(path).resolve()
    if not path.exists():
        raise CheckError(f"no netlist {path}")
    if path.suffix == ".odb":
        return write_netlist(path, work)
    return path


def trace_level(netlist, name, cells, interfaces, sub_levels):
    modules, text = read_netlist(netlist)
    if name not in modules:
        raise CheckError(f"{netlist} has no module {name}")
    level = Level(modules[name], cells, interfaces, sub_levels)
    return level, level.chains(), text


def check(level_name, netlist, bank_netlist, work, cell_directory, threads, quiet=False):
    started = time.time()
    work.mkdir(parents=True, exist_ok=True)
    cells, models_file = cell_library(cell_directory)
    interfaces = {"fakeram_256x64": sram_interface()}
    netlist = prepare(netlist, work)
    netlists = [netlist]
    sub_levels = {}
    failures = []

    # Trace
    if level_name == TOP:
        bank_netlist = prepare(bank_netlist, work)
        netlists.insert(0, bank_netlist)
        bank, bank_chains, _ = trace_level(bank_netlist, BANK, cells, interfaces, {})
        judge(bank_chains)
        bank_problems, _, _ = coverage(bank, bank_chains)
        failures += [f"bank {problem}" for problem in bank_problems]
        sub_levels[BANK] = bank_chains
        interfaces[BANK] = {port: (direction, bank.module.ranges.get(port))
                            for port, direction in bank.module.ports.items()}
    level, chains, _ = trace_level(netlist, level_name, cells, interfaces, sub_levels)
    judge(chains)
    problems, flop_count, plain = coverage(level, chains)
    failures += problems
    if level_name == TOP:
        failures += bank_order(chains)

    # Models of the cells in use
    # Cells without a model are left empty where no instance connects a pin,
    # as the kit's tap and filler cells do.
    instances = list(level.module.instances)
    if level_name == TOP:
        instances += bank.module.instances
    used = set(instance.cell for instance in instances) - {BANK, "fakeram_256x64"}
    library = split_modules(Path(models_file).read_text())
    stubs = []
    models = work / "cells.v"
    with open(models, "w") as output:
        output.write("// Generated by scripts/scan_shift.py: models of the cells in use\n")
        for cell in sorted(used):
            if cell in library:
                output.write(library[cell])
            elif all(not instance.pins for instance in instances if instance.cell == cell):
                output.write(f"module {cell};\nendmodule\n")
                stubs.append(cell)
            else:
                raise CheckError(f"no model of {cell}, and its instances are connected")

    # Shift
    longest = max([chain.length for chain in chains] + [CHAIN_LIMIT])
    cycles = longest + EXTRA_CYCLES
    try:
        results, compile_time, run_time = simulate(work, level_name, netlists, models, chains, threads, cycles)
        timing = f"Verilator build {compile_time:.0f} s, shift {run_time:.0f} s"
    except CheckError as error:
        results = {chain.index: ("fail", "no simulation") for chain in chains}
        failures.append(f"simulation: {error}")
        timing = "no simulation"

    # Report
    lines = [f"{level_name} netlist {netlist}"]
    if level_name == TOP:
        lines.append(f"{BANK} netlist {bank_netlist}")
    lines.append(f"{flop_count} scan flops, {plain} flops without scan, longest chain {max(chain.length for chain in chains)}, "
                 f"{cycles} shift cycles")
    if level_name == TOP:
        bank_flops, bank_plain = coverage(bank, bank_chains)[1:]
        lines.append(f"{BANK}: {bank_flops} scan flops and {bank_plain} without scan in each instance")
    if stubs:
        lines.append(f"empty models of unconnected cells: {' '.join(stubs)}")
    lines.append("")
    lines.append(f"{'chain':>5}  {'ports':<30}{'clock':<7}{'flops':>6}  {'contents':<16}result")
    failing = []
    for chain in chains:
        outcome, detail = results.get(chain.index, ("fail", "no result from the simulation"))
        notes = [note for note in (chain.problem, detail if outcome == "fail" else None) if note]
        result = "pass" if outcome == "pass" and chain.problem is None else "FAIL " + "; ".join(notes)
        if result != "pass":
            failing.append(chain.index)
        ports = f"scan_in[{chain.index}] to scan_out[{chain.index}]"
        contents = " ".join(f"{name} {index}" for name, index in chain.parts) or "own flops"
        clocks = " ".join(sorted(chain.clocks)) or "-"
        lines.append(f"{chain.index:>5}  {ports:<30}{clocks:<7}{chain.length:>6}  {contents:<16}{result}")
    lines.append("")
    lines.append(f"{timing}, total {time.time() - started:.0f} s")
    if failing:
        failures.insert(0, "chains " + " ".join(str(index) for index in failing))
    verdict = "PASS scan_shift" if not failures else "FAIL scan_shift: " + ", ".join(failures)
    lines.append(verdict)
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    if not quiet:
        print("\n".join(lines))
    return verdict, chains, level, failures


# Faults
# Each case edits a copy of the netlist with sed and must fail with exactly
# the failures that it names. A swap exchanges the SI connections of two
# flops, open leaves one SI unconnected and tie holds one SE at 0.
EDITS = {"swap": 2, "open": 1, "tie": 1}


def read_cases(path):
    cases = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\s+(\w+)\s+([\d\s]+?)\s*:\s*(.+)", line)
        numbers = [int(word) for word in match.group(3).split()] if match else []
        if not match or match.group(2) not in EDITS or len(numbers) != 2 * EDITS[match.group(2)]:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        cases.append((match.group(1), match.group(2), list(zip(numbers[::2], numbers[1::2])), match.group(4).strip()))
    if not cases:
        raise CheckError(f"{path} has no cases")
    return cases


def sed_pattern(text):
    return re.sub(r"([\\/.*\[\]^$])", r"\\\1", text)


def sed_replacement(text):
    return re.sub(r"([\\/&])", r"\\\1", text)


def faults(netlist, cases_file, work, cell_directory, threads):
    cases = read_cases(cases_file)
    work.mkdir(parents=True, exist_ok=True)
    cells, _ = cell_library(cell_directory)
    netlist = prepare(netlist, work)
    level, chains, text = trace_level(netlist, BANK, cells, {"fakeram_256x64": sram_interface()}, {})
    instances = {instance.name: instance for instance in level.module.instances}
    missed = []
    for name, edit, positions, expected in cases:
        flops = []
        for chain_index, position in positions:
            if chain_index >= len(chains) or not 1 <= position <= len(chains[chain_index].flops):
                raise CheckError(f"case {name}: chain {chain_index} has no flop {position}")
            flops.append(instances[chains[chain_index].flops[position - 1]])
        pin = "SE" if edit == "tie" else "SI"
        connections = [text[slice(*flop.spans[pin])] for flop in flops]
        replacements = {"swap": connections[::-1], "open": [""], "tie": ["1'b0"]}[edit]
        lines = []
        for flop, connection, replacement in zip(flops, connections, replacements):
            line = text.count("\n", 0, flop.spans[pin][0]) + 1
            lines.append(f"{line}s/\\.{pin}({sed_pattern(connection)})/.{pin}({sed_replacement(replacement)})/")

        case_work = work / name
        case_work.mkdir(parents=True, exist_ok=True)
        sed_file = case_work / f"{name}.sed"
        sed_file.write_text("\n".join(lines) + "\n")
        faulty = case_work / "vue_bank.v"
        with open(faulty, "w") as output:
            if subprocess.run(["sed", "-f", str(sed_file), str(netlist)], stdout=output).returncode != 0:
                raise CheckError(f"case {name}: sed failed")
        changed = sum(1 for old, new in zip(text.splitlines(), faulty.read_text().splitlines()) if old != new)
        if changed != len(lines):
            raise CheckError(f"case {name}: the edit changed {changed} lines, not {len(lines)}")

        verdict = check(BANK, faulty, None, case_work, cell_directory, threads, quiet=True)[0]
        wanted = f"FAIL scan_shift: {expected}"
        where = " and ".join(f"chain {chain} flop {position}" for chain, position in positions)
        print(f"{name}: {edit} {pin} of {where}: {verdict}")
        if verdict != wanted:
            print(f"  expected {wanted}, see {case_work / 'report.txt'}")
            missed.append(name)
    if missed:
        return f"FAIL scan_shift faults: {' '.join(missed)}"
    return f"PASS scan_shift faults: {len(cases)} of {len(cases)} cases failed as named"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a routed netlist")
    parser.add_argument("level", choices=[BANK, TOP, "faults"])
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level, or of the bank for faults")
    parser.add_argument("--bank", help="netlist or database of vue_bank, for the top")
    parser.add_argument("--cases", help="fault cases, for faults")
    parser.add_argument("--work", required=True, help="work directory")
    parser.add_argument("--cells", default=str(ROOT / "build/scan/cells"), help="directory of the cell models")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    work = Path(arguments.work).resolve()
    cells = Path(arguments.cells).resolve()
    try:
        if arguments.level == "faults":
            if not arguments.cases:
                raise CheckError("faults needs --cases")
            verdict = faults(arguments.netlist, arguments.cases, work, cells, arguments.threads)
            print(verdict)
        else:
            if arguments.level == TOP and not arguments.bank:
                raise CheckError("the top needs --bank")
            verdict = check(arguments.level, arguments.netlist, arguments.bank, work, cells, arguments.threads)[0]
    except CheckError as error:
        verdict = f"FAIL scan_shift: {error}"
        print(verdict)
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
