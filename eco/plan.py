#!/usr/bin/env python3
"""Splice data for eco/splice.tcl: the new cells and the base's anchor pins."""

import argparse
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}

# Base signals that the splice reads or cuts, by the module instance that
# holds them. Engine paths are filled in per engine.
ENGINE_SIGNALS = (
    ["phase_dc", "dc_first", "phase_level", "dc_limited[3]"]
    + [f"level_limited[{i}]" for i in range(4)]
    + [f"bit_pointer[{i}]" for i in range(7)]
    + [f"window[{i}]" for i in range(32)]
    + [f"pointer_next[{i}]" for i in range(7)]
    + [f"length[{i}]" for i in range(3)]
    + [f"offset[{i}]" for i in (2, 3)]
    + [f"limited_next[{i}]" for i in range(4)]
    + [f"length[{i}]" for i in (3, 4)]
    + [f"offset[{i}]" for i in (0, 1, 4, 5, 6)]
    + ["codeword_valid"]
)
REGS_SIGNALS = ["access", "held_we", "read_data[0]", "held_wdata[0]"] + [
    f"held_addr[{i}]" for i in range(8)
]


def fail(message):
    sys.exit(f"eco plan: {message}")


# Base netlist, as yosys writes it
class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.assigns = []
        self.cells = []


def read_netlist(path):
    modules = {}
    module = None
    header = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("(*"):
                continue
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                module = modules[name.lstrip("\\")] = Module(name.lstrip("\\"))
                header = not line.endswith(";")
                continue
            if header:
                header = not line.endswith(";")
                continue
            if line == "endmodule":
                module = None
                continue
            if module is None:
                continue
            statement += " " + line
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(module, statement.strip())
            statement = ""
    return modules


DECLARATION = re.compile(r"^(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
CELL = re.compile(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;$")


def parse_statement(module, text):
    match = DECLARATION.match(text)
    if match:
        kind, msb, lsb, name = match.groups()
        name = name.lstrip("\\")
        if msb is None:
            module.widths.setdefault(name, None)
        else:
            module.widths[name] = (int(msb), int(lsb))
        return
    if text.startswith("assign "):
        left, right = text[len("assign "):-1].split("=", 1)
        module.assigns.append((left.strip(), right.strip()))
        return
    match = CELL.match(text)
    if match:
        kind, name, body = match.groups()
        pins = {}
        for pin, expr in split_pins(body):
            pins[pin] = expr
        module.cells.append((kind.lstrip("\\"), name.lstrip("\\"), pins))
        return
    fail(f"unread statement in {module.name}: {text[:80]}")


def split_pins(body):
    pins = []
    depth = 0
    current = ""
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            pins.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        pins.append(current)
    result = []
    for item in pins:
        item = item.strip()
        match = re.match(r"^\.(\w+)\s*\((.*)\)$", item, re.S)
        if match:
            result.append((match.group(1), match.group(2).strip()))
    return result


def bits_of(module, expr):
    """Bits of an expression, most significant first; constants as None."""
    bits = []
    for token in concat_items(expr):
        token = token.strip()
        if not token:
            continue
        if re.match(r"^\d+'[bhdo]", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            continue
        match = re.match(r"^(\\\S+|[\w$]+)\s*(?:\[(\d+)(?::(\d+))?\])?$", token)
        if not match:
            fail(f"cannot read '{token}' in {module.name}")
        name, high, low = match.groups()
        escaped = name.startswith("\\")
        name = name.lstrip("\\")
        width = module.widths.get(name)
        if high is None:
            if width is None or escaped and name not in module.widths:
                bits.append(name)
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        else:
            high = int(high)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
    return bits


def concat_items(expr):
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        inner = expr[1:-1]
        items = []
        depth = 0
        current = ""
        for char in inner:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                items.append(current)
                current = ""
            else:
                current += char
        items.append(current)
        result = []
        for item in items:
            result.extend(concat_items(item))
        return result
    return [expr]


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# Flat connectivity
class Flat:
    def __init__(self):
        self.parent = {}
        self.pins = {}
        self.alias = {}
        self.local = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def odb_name(path):
    return "/".join(re.sub(r"([\[\]])", r"\\\1", part) for part in path)


def flatten(modules, top):
    flat = Flat()
    cells = []

    def walk(name, path, bindings):
        module = modules[name]

        def key(bit):
            if bit is None:
                return None
            if bit in bindings:
                return bindings[bit]
            return (tuple(path), bit)

        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                if a is not None and b is not None:
                    flat.union(key(a), key(b))
        for kind, inst, pins in module.cells:
            if kind in modules:
                child = modules[kind]
                child_bindings = {}
                for pin, expr in pins.items():
                    for formal, actual in zip(port_bits(child, pin), bits_of(module, expr)):
                        if actual is not None:
                            child_bindings[formal] = key(actual)
                            flat.alias[(tuple(path + [inst]), formal)] = key(actual)
                walk(kind, path + [inst], child_bindings)
            else:
                for pin, expr in pins.items():
                    bits = bits_of(module, expr)
                    if len(bits) == 1 and bits[0] is not None:
                        cells.append((key(bits[0]), odb_name(path + [inst]), pin))

    walk(top, [], {})
    for net, inst, pin in cells:
        flat.pins.setdefault(flat.find(net), []).append((inst, pin))
        flat.local.setdefault(net, []).append((inst, pin))
    return flat


def local_loads(flat, path, signal):
    net = (tuple(path), signal)
    pins = flat.local.get(flat.alias.get(net, net), [])
    return sorted({inst for inst, pin in pins if pin not in OUTPUT_PINS})


def anchors(flat, path, signal):
    net = (tuple(path), signal)
    pins = flat.pins.get(flat.find(flat.alias.get(net, net)), [])
    return [(inst, pin, "out" if pin in OUTPUT_PINS else "in") for inst, pin in pins]


# New cells, from the yosys netlists of eco/synth_eco.tcl
def new_cells(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [(name, module) for name, module in design["modules"].items()
            if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        fail(f"{path}: expected one top module")
    (name, module), = tops
    port_of = {}
    for port, data in module["ports"].items():
        for index, bit in enumerate(data["bits"]):
            label = port if len(data["bits"]) == 1 else f"{port}[{data.get('offset', 0) + index}]"
            if isinstance(bit, str):
                fail(f"{name}: port {label} is tied to {bit}")
            if bit in port_of:
                fail(f"{name}: ports {port_of[bit]} and {label} are one net")
            port_of[bit] = label
    cells = []
    driven = set()
    for cell, data in sorted(module["cells"].items()):
        pins = []
        for pin, bits in sorted(data["connections"].items()):
            bit, = bits
            if isinstance(bit, str):
                fail(f"{name}: {cell}/{pin} is tied to {bit}")
            if data["port_directions"].get(pin) == "output":
                driven.add(bit)
            pins.append((pin, f"port:{port_of[bit]}" if bit in port_of else f"net:{bit}"))
        cells.append((data["type"], pins))
    for port, data in module["ports"].items():
        if data["direction"] == "output":
            for bit in data["bits"]:
                if bit not in driven:
                    fail(f"{name}: output {port} is not driven by a cell")
    return cells


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text == "" or re.search(r"[\s{}\\\[\]$\"]", text):
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--engine-cells", required=True)
    parser.add_argument("--regs-cells", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.base_netlist)
    if "vdec" not in modules:
        fail("no module vdec in the base netlist")
    flat = flatten(modules, "vdec")

    engine_paths = sorted(inst for _, inst, _ in modules["vdec"].cells
                          if re.match(r"gen_engine\[\d+\]\.u_engine$", inst))
    if len(engine_paths) != 4:
        fail(f"expected four engines in the base netlist, found {engine_paths}")

    lines = ["# Written by eco/plan.py from the base netlist and the new cells' netlists", ""]
    lines.append("namespace eval vdec_eco {")
    lines.append("  variable anchors")
    lines.append("  variable local")
    for path in engine_paths:
        for signal in ENGINE_SIGNALS:
            found = anchors(flat, [path], signal)
            lines.append(f"  set {{anchors({odb_name([path])}/{odb_name([signal])})}} {tcl_list(found)}")
            loads = local_loads(flat, [path], signal)
            lines.append(f"  set {{local({odb_name([path])}/{odb_name([signal])})}} {tcl_list(loads)}")
    for signal in REGS_SIGNALS:
        found = anchors(flat, ["u_regs"], signal)
        lines.append(f"  set {{anchors(u_regs/{odb_name([signal])})}} {tcl_list(found)}")
    lines.append(f"  variable engines {tcl_list([odb_name([path]) for path in engine_paths])}")
    lines.append(f"  variable engine_cells {tcl_list([[kind, pins] for kind, pins in new_cells(args.engine_cells)])}")
    lines.append(f"  variable regs_cells {tcl_list([[kind, pins] for kind, pins in new_cells(args.regs_cells)])}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
