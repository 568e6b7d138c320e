#!/usr/bin/env python3
"""The logic that a functional change alters, for a metal-only ECO.

cones: compares the elaborations of the base RTL and of the patched RTL
(unoptimized word-level netlists in JSON, one bit a number). Every output
port bit and every register input bit is traced back to its leaves
(register outputs, input ports and constants), and the logic on the way is
summed up in a digest of each cell's kind, parameters and inputs; an
endpoint whose digest differs is a changed cone. Elaborations are not
optimized, so identical RTL gives identical digests; synthesized netlists
are not compared, since two syntheses of the same logic may read different
registers. The digests tell that the logic differs, not whether its
function does: sign-off's equivalence of the final netlist with the patched
synthesis decides that. A changed register input fails,
since new state cannot be made in metal. For each changed output
port, the base's buffer and inverter chain in front of the port is kept:
the change cuts the chain's first input, and the new cone, written from the
patched netlist's cells and their Liberty functions, drives that input
(inverted where the chain inverts). Writes one module a cone (CONE.sv) and
cones.json.

edits: reads cones.json and each cone mapped onto the spare gates
(CONE_mapped.v) and writes the edit list that the ECO stage applies
(edits.tcl): for each cone its cut pin, and its gates with each pin's
signal, a leaf pin of the base, another gate's output, or the cone's output.

Usage:
  eco_cones.py cones BASE.json PATCHED.json BASE.v PATCHED.v OUT_DIR LIBERTY...

BASE.json and PATCHED.json are the elaborations, BASE.v the base level's
final netlist and PATCHED.v the patched RTL's synthesized netlist.
  eco_cones.py edits OUT_DIR
"""
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco cones: FAIL, {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(files):
    """Each cell's pins with direction and output function, and whether it
    holds state."""
    cells = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            functions = {}
            pin_starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                pins[pin_match.group(1)] = direction.group(1) if direction else "unknown"
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if function:
                    functions[pin_match.group(1)] = function.group(1)
            state = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body)) or "clock_gating_integrated_cell" in body
            cells[match.group(1)] = {"pins": pins, "functions": functions, "state": state}
    if not cells:
        fail("no cell in the Liberty files")
    return cells


def verilog_function(function, inputs):
    """A Liberty function as a Verilog expression of the given pin signals."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^&|']|\S", function)
    out = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                fail(f"function '{function}' reads {token}, which has no signal")
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in ")'"):
                out.append("&")
            out.append(inputs[token])
        elif token == "!":
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in ")'"):
                out.append("&")
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "(":
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in ")'"):
                out.append("&")
            out.append("(")
        elif token in ")^&|":
            out.append(token)
        else:
            fail(f"cannot read '{token}' in function '{function}'")
        previous = token
    return " ".join(out)


# NETLISTS
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports by bit with direction, instances with master and pin nets, and
    assignments, of a flat structural netlist."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"netlist {path} is missing or empty")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one")
    ports = {}
    for direction, high, low, names in re.findall(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            name = plain(name)
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = [(plain(a), plain(b)) for a, b in re.findall(r"\bassign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text)]
    instances = {}
    statement = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S)
    body = text[text.index(";") + 1:]
    for master, name, connections in statement.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", connections):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = {"master": master, "pins": pins}
    if not instances:
        fail(f"{path} holds no instance")
    return ports, assigns, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports, assigns, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.alias = {}
        for target, source in assigns:
            self.alias[target] = source
        for name, inst in self.instances.items():
            cell = cells.get(inst["master"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                if cell["pins"].get(pin) == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_state(self, name):
        cell = self.cells.get(self.instances[name]["master"])
        return cell is None or cell["state"]

    def leaves(self, net, trail=()):
        """The register outputs, input ports and constants that reach a net."""
        net = self.alias.get(net, net)
        if net in self.memo:
            return self.memo[net]
        if re.match(r"^\d+'[bh]", net):
            found = frozenset([f"constant {net}"])
        elif net not in self.driver:
            if self.ports.get(net) == "input":
                found = frozenset([f"port {net}"])
            else:
                found = frozenset([f"undriven {net}"])
        else:
            name, pin = self.driver[net]
            inst = self.instances[name]
            cell = self.cells[inst["master"]]
            if cell["state"]:
                found = frozenset([f"register {name}"])
            elif pin not in cell["functions"]:
                found = frozenset([f"cell {inst['master']}"])
            else:
                if net in trail:
                    fail(f"loop through {net} in {self.path}")
                found = frozenset()
                for in_pin, direction in cell["pins"].items():
                    if direction == "input" and in_pin in inst["pins"]:
                        found |= self.leaves(inst["pins"][in_pin], trail + (net,))
        self.memo[net] = found
        return found


class Elaboration:
    """A word-level netlist in JSON: each endpoint bit with its leaves."""

    def __init__(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"elaboration {path} is missing or empty")
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one")
        module = next(iter(modules.values()))
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (bool(item[1].get("hide_name")), item[0][:1] in "_$", item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
        self.inputs = {}
        self.points = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if port["direction"] == "input":
                    self.inputs[bit] = f"port {label}"
                else:
                    self.points[f"port {label}"] = bit
        self.driver = {}
        self.registers = {}
        self.cell_of = {}
        self.cell_inputs = {}
        self.cell_kinds = {}
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            state = cell["type"].startswith("$") and re.search(r"dff|dlatch|sr$|mem", cell["type"])
            if state:
                outputs = cell["connections"].get("Q", [])
                for index, bit in enumerate(cell["connections"].get("D", [])):
                    if index < len(outputs) and isinstance(outputs[index], int):
                        self.points[f"register {self.names.get(outputs[index], name)}"] = bit
                for bit in outputs:
                    if isinstance(bit, int):
                        self.registers[bit] = f"register {self.names.get(bit, name)}"
                continue
            reads = [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "input" for bit in bits]
            self.cell_inputs[name] = sorted((pin, bits) for pin, bits in cell["connections"].items() if directions.get(pin) == "input")
            self.cell_kinds[name] = (cell["type"], sorted(cell.get("parameters", {}).items()))
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = reads
                            self.cell_of[bit] = (name, pin, index)
                # A box without directions is a leaf of its own.
                if not directions:
                    for bit in bits:
                        if isinstance(bit, int):
                            self.registers.setdefault(bit, f"box {name}")
        self.memo = {}
        self.shapes = {}
        self.cell_shapes = {}

    def shape(self, bit):
        """A digest of the logic that drives a bit: each cell's kind and
        parameters and the digests of its inputs, down to register outputs,
        input ports and constants by name. Unchanged RTL elaborates to the
        same digests; a changed operator or constant changes them even where
        the leaves stay the same."""
        stack = [bit]
        on_path = set()
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                on_path.discard(current)
                continue
            if not isinstance(current, int):
                text = f"constant {current}"
            elif current in self.registers:
                text = self.registers[current]
            elif current in self.inputs:
                text = self.inputs[current]
            elif current in self.cell_of:
                cell, pin, index = self.cell_of[current]
                if cell not in self.cell_shapes:
                    pending = [read for _, bits in self.cell_inputs[cell] for read in bits if read not in self.shapes]
                    if pending:
                        if current in on_path:
                            fail(f"loop through bit {current} of the elaboration")
                        on_path.add(current)
                        stack.extend(pending)
                        continue
                    parts = [repr(self.cell_kinds[cell])]
                    parts += [f"{input_pin}:{','.join(self.shapes[read] for read in bits)}" for input_pin, bits in self.cell_inputs[cell]]
                    self.cell_shapes[cell] = hashlib.sha1("|".join(parts).encode()).hexdigest()
                text = f"{self.cell_shapes[cell]} {pin} {index}"
            else:
                text = f"undriven {self.names.get(current, current)}"
            self.shapes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
            on_path.discard(current)
        return self.shapes[bit]

    def leaves(self, bit):
        if not isinstance(bit, int):
            return frozenset([f"constant {bit}"])
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        if bit in self.registers:
            found = frozenset([self.registers[bit]])
        elif bit in self.inputs:
            found = frozenset([self.inputs[bit]])
        elif bit in self.driver:
            found = frozenset()
            for read in self.driver[bit]:
                found |= self.leaves(read)
        else:
            found = frozenset([f"undriven {self.names.get(bit, bit)}"])
        self.memo[bit] = found
        return found


def signal_name(leaf):
    return re.sub(r"[^A-Za-z0-9]+", "_", leaf).strip("_")


def cones(base_rtl, patched_rtl, base_path, patched_path, out_dir, liberty):
    before = Elaboration(base_rtl)
    after = Elaboration(patched_rtl)
    missing = sorted(set(after.points) ^ set(before.points))
    if missing:
        fail(f"endpoints in one elaboration only: {', '.join(missing[:5])}")
    changed = [point for point in sorted(after.points) if before.shape(before.points[point]) != after.shape(after.points[point])]
    other_leaves = [point for point in changed if before.leaves(before.points[point]) != after.leaves(after.points[point])]
    print(f"eco cones: {len(after.points)} endpoints of the elaborations compared, {len(changed)} changed "
          f"({len(other_leaves)} of them read other leaves)")
    registers = [point for point in changed if not point.startswith("port ")]
    if registers:
        fail(f"register inputs change ({', '.join(registers[:5])}): new state is not made in metal")
    if not changed:
        fail("no endpoint changes")
    cells = read_liberty(liberty)
    base = Netlist(base_path, cells)
    patched = Netlist(patched_path, cells)
    unknown = sorted({inst["master"] for net in (base, patched) for inst in net.instances.values()
                      if inst["master"] not in cells and not re.match(r"(TAPCELL|FILLER|DECAP)", inst["master"])})
    if unknown:
        fail(f"no Liberty for {', '.join(unknown[:5])}")
    os.makedirs(out_dir, exist_ok=True)
    records = []
    for point in changed:
        port = point[len("port "):]
        # The base's chain of buffers and inverters in front of the port.
        chain = []
        net = base.alias.get(port, port)
        while net in base.driver:
            name, pin = base.driver[net]
            inst = base.instances[name]
            cell = cells[inst["master"]]
            function = cell["functions"].get(pin, "")
            inputs = [p for p, d in cell["pins"].items() if d == "input"]
            if cell["state"] or len(inputs) != 1 or function.replace(" ", "") not in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})", f"({inputs[0]})"):
                break
            chain.append((name, inputs[0], "!" in function))
            net = inst["pins"][inputs[0]]
        if not chain:
            fail(f"{port} has no buffer or inverter in front of it in the base")
        cut_inst, cut_pin, _ = chain[-1]
        inverting = sum(1 for _, _, inverts in chain if inverts) % 2 == 1
        # The patched cone, cell by cell, down to its leaves.
        assigns = []
        leaf_pins = {}
        seen = set()
        stack = [patched.alias.get(port, port)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in patched.driver:
                fail(f"{net} in the cone of {port} has no driver")
            name, pin = patched.driver[net]
            inst = patched.instances[name]
            cell = cells[inst["master"]]
            if cell["state"]:
                if name not in base.instances or pin not in base.instances[name]["pins"]:
                    fail(f"leaf {name}/{pin} of {port} is not in the base")
                leaf_pins[net] = (name, pin)
                continue
            signals = {}
            for in_pin, direction in cell["pins"].items():
                if direction == "input":
                    signals[in_pin] = "n_" + signal_name(inst["pins"][in_pin])
                    stack.append(patched.alias.get(inst["pins"][in_pin], inst["pins"][in_pin]))
            assigns.append(f"  assign n_{signal_name(net)} = {verilog_function(cell['functions'][pin], signals)};")
        module = "cone_" + signal_name(port)
        inputs = sorted(leaf_pins)
        lines = [f"// The patched cone of {port}, written by scripts/eco_cones.py from {patched_path}.",
                 f"module {module} ("]
        lines += [f"  input logic n_{signal_name(net)}," for net in inputs]
        lines += ["  output logic y", ");"]
        lines += [f"  logic n_{signal_name(net)};" for net in sorted(seen) if net not in leaf_pins]
        lines += sorted(assigns)
        root = "n_" + signal_name(patched.alias.get(port, port))
        lines.append(f"  assign y = {'~' if inverting else ''}{root};")
        lines.append("endmodule")
        with open(os.path.join(out_dir, f"{module}.sv"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        records.append({"port": port, "module": module, "cut": [cut_inst, cut_pin], "inverting": inverting,
                        "chain": [name for name, _, _ in chain],
                        "inputs": {f"n_{signal_name(net)}": list(leaf_pins[net]) for net in inputs},
                        "cells": len(assigns)})
        print(f"eco cones: {port}: {len(inputs)} leaves, {len(assigns)} cells in the patched netlist, "
              f"cut at {cut_inst}/{cut_pin}{' (inverting chain)' if inverting else ''}")
    with open(os.path.join(out_dir, "cones.json"), "w") as handle:
        json.dump({"base": base_path, "patched": patched_path, "cones": records}, handle, indent=1)


def tcl_word(text):
    return "{" + text + "}"


def edits(out_dir):
    with open(os.path.join(out_dir, "cones.json")) as handle:
        record = json.load(handle)
    lines = ["# The edits of the ECO, written by scripts/eco_cones.py from the cones mapped onto the spare gates.",
             "# Each cone: port, cut instance and pin, and its gates as {master {pin signal ...}}; a signal is",
             "# {leaf INSTANCE PIN}, {gate INDEX} (another gate's output) or {output}.",
             "set eco_cones {"]
    total = 0
    for cone in record["cones"]:
        path = os.path.join(out_dir, f"{cone['module']}_mapped.v")
        ports, assigns, instances = read_netlist(path)
        if assigns:
            fail(f"{path} holds assignments; a cone must map to gates alone")
        outputs = {}
        for index, (name, inst) in enumerate(sorted(instances.items())):
            outputs[name] = index
        drivers = {}
        for name, inst in instances.items():
            for pin, net in inst["pins"].items():
                if pin in ("Y", "Z", "YN", "ZN", "CON", "SN"):
                    drivers[net] = name
        gates = []
        for name, inst in sorted(instances.items()):
            pins = []
            for pin, net in sorted(inst["pins"].items()):
                if drivers.get(net) == name:
                    continue
                elif net in cone["inputs"]:
                    signal = "leaf " + " ".join(tcl_word(part) for part in cone["inputs"][net])
                elif net in drivers:
                    signal = f"gate {outputs[drivers[net]]}"
                else:
                    fail(f"{path}: {name}/{pin} reads {net}, which nothing drives")
                pins.append(f"{pin} {tcl_word(signal)}")
            out_pins = [pin for pin, net in inst["pins"].items() if drivers.get(net) == name]
            if len(out_pins) != 1:
                fail(f"{path}: {name} drives {len(out_pins)} nets")
            out_net = inst["pins"][out_pins[0]]
            pins.append(f"{out_pins[0]} {tcl_word('output' if out_net == 'y' else 'self')}")
            gates.append(f"{inst['master']} {tcl_word(' '.join(pins))}")
        if "y" not in drivers:
            fail(f"{path}: no gate drives the cone's output")
        total += len(gates)
        lines.append(f"  {tcl_word(cone['port'])} {tcl_word(cone['cut'][0])} {cone['cut'][1]} {{")
        lines += [f"    {{{gate}}}" for gate in gates]
        lines.append("  }")
        print(f"eco cones: {cone['port']}: {len(gates)} gates mapped")
    lines.append("}")
    with open(os.path.join(out_dir, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco cones: {len(record['cones'])} cones, {total} gates")


if __name__ == "__main__":
    if len(sys.argv) >= 8 and sys.argv[1] == "cones":
        cones(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6], sys.argv[7:])
    elif len(sys.argv) == 3 and sys.argv[1] == "edits":
        edits(sys.argv[2])
    else:
        print(__doc__)
        sys.exit(2)
