#!/usr/bin/env python3
# Casper-JPU ECO 1 netlist difference

import argparse
import json
import re
import sys
from collections import defaultdict

# Cell kinds
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}



class NetlistError(Exception):
    pass


def progress(text):
    print("eco1 patch: " + text, flush=True)


# Give a net or instance name without escapes, a bit select joined to its name
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).replace(" ", "")


# Return the register name without the suffix that synthesis appends to a cell's name
def base_name(name):
    index = name.find("$_")
    return name if index < 0 else name[:index]


# Split a connection into bit nets, most significant first
def connection_bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError("unclosed concatenation %s" % expression[:60])
        parts = [part for part in expression[1:-1].split(",")]
        return [plain(part) for part in parts]
    return [plain(expression)]


# Read a flat structural netlist of the top module
# Statements end at semicolons, which no name in these netlists holds.
def read_netlist(path):
    cells = {}
    ports = {}
    buses = {}
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement in ("endmodule",):
            continue
        words = statement.split(" ", 1)
        keyword = words[0]
        if keyword == "endmodule":
            statement = words[1] if len(words) > 1 else ""
            if not statement:
                continue
            words = statement.split(" ", 1)
            keyword = words[0]
        if keyword == "module":
            continue
        if keyword == "assign":
            raise NetlistError("%s: assign statements are not handled (%s)" % (path, statement[:80]))
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"^\w+ (?:\[(\d+):(\d+)\] )?(\\\S+|\S+)$", statement)
            if not match:
                raise NetlistError("%s: cannot read declaration '%s'" % (path, statement[:80]))
            name = plain(match.group(3))
            if match.group(1) is not None:
                buses[name] = (int(match.group(1)), int(match.group(2)))
            if keyword != "wire":
                ports[name] = keyword
            continue
        match = re.match(r"^(\S+) (\\\S+|\S+) ?\((.*)\)$", statement)
        if not match:
            raise NetlistError("%s: cannot read statement '%s'" % (path, statement[:80]))
        cell = {"master": match.group(1), "name": plain(match.group(2)), "pins": {}}
        body = match.group(3)
        for pin in re.finditer(r"\.(\w+) ?\(([^()]*)\)", body):
            cell["pins"][pin.group(1)] = connection_bits(pin.group(2))
        if re.sub(r"\.(\w+) ?\(([^()]*)\)", "", body).replace(",", "").strip():
            raise NetlistError("%s: cannot read the pins of %s" % (path, cell["name"]))
        if cell["name"] in cells:
            raise NetlistError("%s: instance %s appears twice" % (path, cell["name"]))
        cells[cell["name"]] = cell
    return cells, ports, buses


# Give each pin of a cell its bit names, a bus pin as NAME[INDEX]
def bit_pins(cell, macro_buses, buses):
    pins = {}
    for pin, written in cell["pins"].items():
        bits = []
        for bit in written:
            constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", bit)
            part = re.match(r"^(.*)\[(\d+):(\d+)\]$", bit)
            if part:
                msb, lsb = int(part.group(2)), int(part.group(3))
                step = -1 if msb >= lsb else 1
                bits.extend("%s[%d]" % (part.group(1), index) for index in range(msb, lsb + step, step))
            elif bit in buses:
                msb, lsb = buses[bit]
                step = -1 if msb >= lsb else 1
                bits.extend("%s[%d]" % (bit, index) for index in range(msb, lsb + step, step))
            elif constant and int(constant.group(1)) > 1:
                bits.extend(["1'b?"] * int(constant.group(1)))
            else:
                bits.append(bit)
        if len(bits) == 1 and (cell["master"], pin) not in macro_buses:
            pins[pin] = bits[0]
            continue
        msb, lsb = macro_buses.get((cell["master"], pin), (len(bits) - 1, 0))
        if abs(msb - lsb) + 1 != len(bits):
            raise NetlistError("pin %s of %s has %d bits, its bus %d" % (pin, cell["name"], len(bits), abs(msb - lsb) + 1))
        step = -1 if msb >= lsb else 1
        for offset, bit in enumerate(bits):
            pins["%s[%d]" % (pin, msb + step * offset)] = bit
    return pins


# Read pin directions and bus ranges of the macros from their LEF
def read_macro_lef(path):
    directions = {}
    buses = {}
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
                match = re.match(r"^(.*)\[(\d+)\]$", pin)
                if match:
                    key = (macro, match.group(1))
                    index = int(match.group(2))
                    low, high = buses.get(key, (index, index))
                    buses[key] = (min(low, index), max(high, index))
    return directions, {key: (high, low) for key, (low, high) in buses.items()}


def is_output(master, pin, macro_directions):
    if (master, pin) in macro_directions:
        return macro_directions[(master, pin)] == "OUTPUT"
    bus = re.sub(r"\[\d+\]$", "", pin)
    if (master, bus) in macro_directions:
        return macro_directions[(master, bus)] == "OUTPUT"
    return pin in OUTPUT_PINS


def cell_kind(master, macros):
    if master in macros:
        return "macro"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "logic"


# Index a netlist: each net's driver and loads, each cell's bit pins
def index_netlist(cells, ports, buses, macro_directions, macro_buses, macros):
    drivers = {}
    loads = defaultdict(list)
    pins_of = {}
    for name, cell in cells.items():
        pins = bit_pins(cell, macro_buses, buses)
        pins_of[name] = pins
        for pin, net in pins.items():
            if not net or re.match(r"^\d+'[bh]", net):
                continue
            if is_output(cell["master"], pin, macro_directions):
                if net in drivers:
                    raise NetlistError("net %s has two drivers" % net)
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads, pins_of


def main():
    parser = argparse.ArgumentParser(description="List the cells and connections that carry a resynthesized netlist's change into a database")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database that is changed")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its pin directions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cells and nets")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    arguments = parser.parse_args()

    # Read both netlists
    macro_directions = {}
    macro_buses = {}
    for lef in arguments.macro_lef:
        directions, buses = read_macro_lef(lef)
        macro_directions.update(directions)
        macro_buses.update(buses)
    macros = {macro for macro, _ in macro_directions}
    reference, reference_ports, reference_buses = read_netlist(arguments.reference)
    database, database_ports, _ = read_netlist(arguments.database)
    progress("reference %s: %d cells, database %s: %d cells" % (
        arguments.reference, len(reference), arguments.database, len(database)))
    drivers, loads, pins_of = index_netlist(reference, reference_ports, reference_buses, macro_directions, macro_buses, macros)

    # Match the registers and macros by name
    database_by_base = defaultdict(list)
    for name, cell in database.items():
        if cell_kind(cell["master"], macros) != "logic":
            database_by_base[base_name(name)].append(name)
    for base, names in database_by_base.items():
        if len(names) > 1:
            raise NetlistError("database has %d registers named %s" % (len(names), base))
    # Registers that synthesis left without an RTL name carry its own numbers,
    # which differ between the two netlists, so they are only counted. A cone
    # that reads one stops the ECO below.
    anonymous = re.compile(r"^_\d+_$")
    reference_registers = [name for name, cell in reference.items()
                           if cell_kind(cell["master"], macros) != "logic" and not anonymous.match(name)]
    unnamed = [name for name, cell in reference.items()
               if cell_kind(cell["master"], macros) != "logic" and anonymous.match(name)]
    database_unnamed = [base for base in database_by_base if anonymous.match(base)]
    if len(unnamed) != len(database_unnamed):
        raise NetlistError("the reference has %d registers without an RTL name and the database %d" % (
            len(unnamed), len(database_unnamed)))
    new_registers = sorted(name for name in reference_registers if base_name(name) not in database_by_base)
    reference_bases = {base_name(name) for name in reference_registers}
    lost = sorted(base for base in database_by_base if base not in reference_bases and not anonymous.match(base))
    if lost:
        raise NetlistError("%d database registers are not in the reference, such as %s" % (len(lost), lost[:4]))
    progress("%d registers and macros match by name, %d are new: %s" % (
        len(reference_registers) - len(new_registers), len(new_registers), ", ".join(new_registers[:6])))
    if any(cell_kind(reference[name]["master"], macros) != "sequential" or
           not reference[name]["master"].startswith("DFFHQN") for name in new_registers):
        raise NetlistError("a new register is not a DFFHQN flop, which the ECO cannot make a scan flop")

    # Find each net's leaves: register, macro and port outputs
    leaves_of = {}

    def leaves(net):
        if net in leaves_of:
            return leaves_of[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in leaves_of:
                continue
            driver = drivers.get(current)
            if driver is None or cell_kind(reference[driver[0]]["master"], macros) != "logic":
                leaves_of[current] = frozenset([driver if driver else ("port", current)])
                continue
            inputs = [bit for pin, bit in pins_of[driver[0]].items()
                      if pin != driver[1] and not is_output(reference[driver[0]]["master"], pin, macro_directions)
                      and bit and not re.match(r"^\d+'[bh]", bit)]
            if expanded:
                result = set()
                for bit in inputs:
                    result |= leaves_of[bit]
                leaves_of[current] = frozenset(result)
            else:
                stack.append((current, True))
                stack.extend((bit, False) for bit in inputs if bit not in leaves_of)
        return leaves_of[net]

    # Pick the registers whose next state reads a new register
    new_set = set(new_registers)
    progress("%d registers without an RTL name in each netlist" % len(unnamed))
    data_pins = lambda name: [bit for pin, bit in pins_of[name].items()
                              if not is_output(reference[name]["master"], pin, macro_directions)
                              and pin not in ("CLK",) and bit and not re.match(r"^\d+'[bh]", bit)]
    changed = []
    for name in reference_registers:
        if name in new_set:
            continue
        for bit in data_pins(name):
            if any(leaf[0] in new_set for leaf in leaves(bit)):
                changed.append(name)
                break
    progress("%d existing registers or macros read a new register: %s" % (len(changed), ", ".join(changed[:6])))
    for name in changed:
        if not reference[name]["master"].startswith("DFF"):
            raise NetlistError("%s reads a new register, and the ECO rewires only flops" % name)

    # Collect the logic of every cone to copy
    targets = new_registers + changed
    cone = []
    seen = set()
    stack = [bit for name in targets for bit in data_pins(name)]
    while stack:
        net = stack.pop()
        driver = drivers.get(net)
        if driver is None or cell_kind(reference[driver[0]]["master"], macros) != "logic" or driver[0] in seen:
            continue
        seen.add(driver[0])
        cone.append(driver[0])
        stack.extend(bit for pin, bit in pins_of[driver[0]].items()
                     if not is_output(reference[driver[0]]["master"], pin, macro_directions) and bit
                     and not re.match(r"^\d+'[bh]", bit))
    cone.sort()
    progress("%d logic cells in the cones to copy" % len(cone))

    # Name the new cells and the nets that they drive
    new_cells = {}
    for index, name in enumerate(cone):
        new_cells[name] = "%s%d" % (arguments.prefix, index)
    for name in new_registers:
        new_cells[name] = name
    new_nets = {}
    for name in list(cone) + new_registers:
        master = reference[name]["master"]
        for pin, bit in pins_of[name].items():
            if bit and is_output(master, pin, macro_directions) and bit not in new_nets:
                new_nets[bit] = "%sn%d" % (arguments.prefix, len(new_nets))

    # Write the edits
    # A leaf's net is found in the database by its register, macro pin or port.
    lines = ["# ECO 1 edits, written by flow/casper_jpu/eco1_patch.py from %s" % arguments.reference]
    for bit, net in sorted(new_nets.items(), key=lambda item: item[1]):
        lines.append("eco1_net %s" % net)
    for name in list(cone) + new_registers:
        master = reference[name]["master"]
        if name in new_set:
            suffix = master[len(re.match(r"^DFFHQNx\d", master).group(0)):]
            twin = SCAN_TWIN[re.match(r"^DFFHQNx\d", master).group(0)] + suffix
            lines.append("eco1_cell {%s} %s register" % (name, twin))
        else:
            lines.append("eco1_cell {%s} %s logic" % (new_cells[name], master))

    def source_of(bit):
        if bit in new_nets:
            return "net %s" % new_nets[bit]
        if re.match(r"^\d+'[bh]", bit):
            raise NetlistError("constant %s reaches a copied cell" % bit)
        driver = drivers.get(bit)
        if driver is None:
            if plain(bit).split("[")[0] not in reference_ports:
                raise NetlistError("net %s has no driver" % bit)
            return "port {%s}" % bit
        inst, pin = driver
        if anonymous.match(inst):
            raise NetlistError("a copied cone reads register %s, which has no RTL name to find it by" % inst)
        return "pin {%s} {%s}" % (database_by_base[base_name(inst)][0], pin)

    for name in list(cone) + new_registers:
        master = reference[name]["master"]
        for pin, bit in sorted(pins_of[name].items()):
            if not bit:
                continue
            if name in new_set and pin == "CLK":
                lines.append("eco1_clock {%s} {%s}" % (new_cells[name], bit))
                continue
            if is_output(master, pin, macro_directions):
                lines.append("eco1_connect {%s} %s net %s" % (new_cells[name], pin, new_nets[bit]))
            else:
                lines.append("eco1_connect {%s} %s %s" % (new_cells[name], pin, source_of(bit)))
    # List the frozen registers that each new register's clock net reaches
    for clock in sorted({pins_of[name]["CLK"] for name in new_registers}):
        peers = sorted(database_by_base[base_name(load)][0] for load, pin in loads[clock]
                       if pin == "CLK" and load not in new_set and reference[load]["master"].startswith("DFF"))
        if not peers:
            raise NetlistError("no frozen register is clocked by %s" % clock)
        lines.append("eco1_clock_peers {%s} {%s}" % (clock, " ".join("{%s}" % peer for peer in peers)))
    for name in changed:
        for pin in ("D",):
            bit = pins_of[name][pin]
            lines.append("eco1_rewire {%s} %s %s" % (database_by_base[base_name(name)][0], pin, source_of(bit)))
    with open(arguments.edits, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Summarize
    masters = defaultdict(int)
    for name in cone:
        masters[reference[name]["master"]] += 1
    summary = {
        "reference": arguments.reference,
        "database": arguments.database,
        "new_registers": new_registers,
        "changed_registers": sorted(changed),
        "logic_cells": len(cone),
        "new_nets": len(new_nets),
        "masters": dict(sorted(masters.items())),
    }
    with open(arguments.summary, "w") as stream:
        json.dump(summary, stream, indent=1)
    progress("wrote %d edits to %s" % (len(lines) - 1, arguments.edits))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print("eco1 patch: ERROR %s" % error, file=sys.stderr)
        sys.exit(1)
