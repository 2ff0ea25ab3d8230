#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_cones.py  Fan-in cones of a functional ECO, as Tcl data
# -----------------------------------------------------------------------------
"""Compare the synthesized netlists of the frozen and the patched RTL, and
write the cells that a functional ECO copies into the frozen layout.

The copied set is the fan-in of every register that is new in the patched
netlist, and of the changed registers named by --changed, traced back to
register outputs, macro outputs and input ports. The result is a Tcl file
that the layout's ECO stage sources.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
REGISTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# =============================================================================
# Library pins
# =============================================================================
def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# =============================================================================
# Netlist
# =============================================================================
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]

    inputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if kind != "input":
                continue
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("wire", "input", "output", "module", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+\s*)|[^)]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif plain(net):
                connections[pin] = plain(net)
        cells[plain(name)] = (master, connections)
    return inputs, cells


def base_name(name):
    return SUFFIX.sub("", name)


# =============================================================================
# Cones
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, globs allowed")
    parser.add_argument("--changed", nargs="*", default=[], help="registers whose cones are copied again")
    parser.add_argument("--out", required=True, help="Tcl data written for the ECO stage")
    args = parser.parse_args()

    lef_files = sorted({path for item in args.lef for path in glob.glob(item)})
    directions = read_pin_directions(lef_files)
    _, frozen_cells = read_netlist(args.frozen)
    inputs, patched_cells = read_netlist(args.patched)

    def is_output(master, pin):
        if master in directions and pin not in directions[master]:
            pin = re.sub(r"\[\d+\]$", "", pin) if pin not in directions[master] and re.sub(r"\[\d+\]$", "", pin) in directions[master] else pin
        if master not in directions or pin not in directions[master]:
            sys.exit(f"eco_cones: no direction for {master}/{pin}")
        return directions[master][pin] == "OUTPUT"

    drivers = {}
    for name, (master, pins) in patched_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    frozen_registers = {base_name(name) for name, (master, _) in frozen_cells.items() if REGISTER.match(master)}
    patched_registers = {name for name, (master, _) in patched_cells.items() if REGISTER.match(master)}
    new_registers = sorted(name for name in patched_registers if base_name(name) not in frozen_registers)
    removed = sorted(frozen_registers - {base_name(name) for name in patched_registers})
    if removed:
        sys.exit(f"eco_cones: registers of the frozen netlist are gone: {removed[:8]}")

    changed = []
    for pattern in args.changed:
        matches = sorted(name for name in patched_registers
                         if fnmatch.fnmatchcase(base_name(name), pattern) and name not in new_registers)
        if not matches:
            sys.exit(f"eco_cones: --changed {pattern} matches no register of both netlists")
        changed += matches

    # Every net of the copied logic is either new (driven by a copied cell or
    # a new register) or a boundary: an input port, or the output of a
    # register or macro that the frozen layout already has.
    copied = set()
    boundary = {}

    # Buffers are taken as wires, and an inverter on a release register's
    # output becomes a reference to that output's inverted value, which the
    # layout may already have.
    def net_key(net):
        if net in inputs:
            return f"port:{net}"
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        cell, pin = drivers[net]
        master, pins = patched_cells[cell]
        if cell in new_registers:
            return f"new:{net}"
        if SEQUENTIAL.match(master):
            key = f"reg:{base_name(cell)}:{pin}" if REGISTER.match(master) else f"cell:{cell}:{pin}"
            boundary[key] = net
            return key
        if BUFFER.match(master):
            return net_key(pins["A"])
        if INVERTER.match(master):
            source = net_key(pins["A"])
            if source.startswith("reg:"):
                boundary["inv:" + source] = net
                return "inv:" + source
        return f"new:{net}"

    def trace(net):
        stack = [net]
        while stack:
            key = net_key(stack.pop())
            if not key.startswith("new:"):
                continue
            cell = drivers[key[4:]][0]
            if cell in copied or cell in new_registers:
                continue
            copied.add(cell)
            master, pins = patched_cells[cell]
            for pin, source in pins.items():
                if not is_output(master, pin):
                    stack.append(source)

    for register in new_registers + changed:
        master, pins = patched_cells[register]
        for pin, net in pins.items():
            if pin != "CLK" and not is_output(master, pin):
                trace(net)

    # =========================================================================
    # Tcl data
    # =========================================================================
    def tcl_list(items):
        return "{" + " ".join(tcl_word(item) for item in items) + "}"

    def tcl_word(item):
        if isinstance(item, (list, tuple)):
            return tcl_list(item)
        return "{" + str(item) + "}"

    def pin_list(master, pins, skip=()):
        listed = []
        for pin, net in sorted(pins.items()):
            if pin in skip:
                continue
            key = f"new:{net}" if is_output(master, pin) else net_key(net)
            listed.append((pin, key))
        return listed

    lines = ["# Generated by scripts/eco_cones.py from",
             f"#   {os.path.relpath(args.frozen)}",
             f"#   {os.path.relpath(args.patched)}",
             "# Do not edit: make writes it again."]

    lines.append("set eco_new_registers {")
    for name in new_registers:
        master, pins = patched_cells[name]
        clock = pins.get("CLK", "")
        lines.append("  " + tcl_list([name, master, clock, pin_list(master, pins, skip=("CLK",))]))
    lines.append("}")

    lines.append("set eco_changed_registers {")
    for name in changed:
        master, pins = patched_cells[name]
        data = [(pin, net_key(net)) for pin, net in sorted(pins.items())
                if pin != "CLK" and not is_output(master, pin)]
        lines.append("  " + tcl_list([base_name(name), data]))
    lines.append("}")

    lines.append("set eco_cells {")
    for name in sorted(copied):
        master, pins = patched_cells[name]
        lines.append("  " + tcl_list([name, master, pin_list(master, pins)]))
    lines.append("}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    masters = Counter(re.sub(r"_ASAP7_75t_\w+$", "", patched_cells[name][0]) for name in copied)
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed registers, "
          f"{len(copied)} copied cells, {len(boundary)} boundary signals")
    print("eco_cones: new registers: " + " ".join(base_name(name) for name in new_registers))
    print("eco_cones: copied cells by type: " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
