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


# Read each standard cell's output functions from Liberty
def read_functions(paths):
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    if not functions:
        raise NetlistError("no cell function in %s" % " ".join(paths))
    return functions


# Evaluate a Liberty function over bit masks of its inputs
def evaluate(function, values, full):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise NetlistError("cannot read function %s" % function)
            return value
        if token == "1":
            return full
        if token == "0":
            return 0
        if token not in values:
            raise NetlistError("function %s reads %s, which is not connected" % (function, token))
        return values[token]

    def product():
        value = primary()
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            value &= primary()
        return value

    def expression():
        value = product()
        while peek() in ("+", "^"):
            if take() == "+":
                value |= product()
            else:
                value ^= product()
        return value

    result = expression()
    if peek() is not None:
        raise NetlistError("cannot read function %s" % function)
    return result


MASKS = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
         0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
FULL = (1 << 64) - 1
MAX_LEAVES = 6


class Netlist:
    """One netlist with its drivers, leaves and net functions over their leaves."""

    def __init__(self, cells, ports, buses, macro_directions, macro_buses, macros, functions):
        self.cells = cells
        self.macros = macros
        self.macro_directions = macro_directions
        self.functions = functions
        self.drivers, self.loads, self.pins_of = index_netlist(cells, ports, buses, macro_directions, macro_buses, macros)
        self.leaf_cache = {}

    def is_logic(self, name):
        return cell_kind(self.cells[name]["master"], self.macros) == "logic"

    def inputs(self, name, driven_pin):
        master = self.cells[name]["master"]
        return {pin: bit for pin, bit in self.pins_of[name].items()
                if pin != driven_pin and not is_output(master, pin, self.macro_directions) and bit}

    def leaf_key(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return ("port", net)
        return ("pin", base_name(driver[0]), driver[1])

    # Return the leaves of a net: register, macro and port outputs
    def leaves(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf_cache:
                stack.pop()
                continue
            if re.match(r"^\d+'[bh]", current):
                self.leaf_cache[current] = frozenset()
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or not self.is_logic(driver[0]):
                self.leaf_cache[current] = frozenset([self.leaf_key(current)])
                stack.pop()
                continue
            pending = [bit for bit in self.inputs(driver[0], driver[1]).values() if bit not in self.leaf_cache]
            if pending:
                stack.extend(pending)
                continue
            result = set()
            for bit in self.inputs(driver[0], driver[1]).values():
                result |= self.leaf_cache[bit]
            self.leaf_cache[current] = frozenset(result)
            stack.pop()
        return self.leaf_cache[net]

    # Return a net's truth table over its sorted leaves, or None past MAX_LEAVES
    def truth(self, net):
        leaves = sorted(self.leaves(net))
        if len(leaves) > MAX_LEAVES:
            return None
        masks = {leaf: MASKS[index] for index, leaf in enumerate(leaves)}
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            constant = re.match(r"^\d+'[bh](\w)$", current)
            if constant:
                memo[current] = FULL if constant.group(1) == "1" else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or not self.is_logic(driver[0]):
                memo[current] = masks[self.leaf_key(current)]
                stack.pop()
                continue
            inputs = self.inputs(driver[0], driver[1])
            pending = [bit for bit in inputs.values() if bit not in memo]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get((self.cells[driver[0]]["master"], driver[1]))
            if function is None:
                raise NetlistError("no function for %s pin %s" % (self.cells[driver[0]]["master"], driver[1]))
            memo[current] = evaluate(function, {pin: memo[bit] for pin, bit in inputs.items()}, FULL)
            stack.pop()
        width = 1 << len(leaves)
        return (tuple(leaves), memo[net] & ((1 << width) - 1))


def main():
    parser = argparse.ArgumentParser(description="List the cells and connections that carry a resynthesized netlist's change into a database")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--database", required=True, help="netlist written from the database that is changed")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the standard cells, for their functions")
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
    database, database_ports, database_buses = read_netlist(arguments.database)
    progress("reference %s: %d cells, database %s: %d cells" % (
        arguments.reference, len(reference), arguments.database, len(database)))
    functions = read_functions(arguments.liberty)
    ref = Netlist(reference, reference_ports, reference_buses, macro_directions, macro_buses, macros, functions)
    db = Netlist(database, database_ports, database_buses, macro_directions, macro_buses, macros, functions)
    drivers, loads, pins_of = ref.drivers, ref.loads, ref.pins_of

    # Index the database's nets by their function over at most six leaves
    # A net of the reference whose function the database already has is not
    # copied: its loads join the nearest database net with that function once
    # the new cells are placed. Clock nets, port nets and the nets behind hold
    # buffers are left out, so that no new load lands on them.
    functions_of = defaultdict(list)
    for net, driver in db.drivers.items():
        if net in database_ports or "holdbuf" in driver[0] or db.cells[driver[0]]["master"].startswith("ICG"):
            continue
        if len(db.leaves(net)) > MAX_LEAVES:
            continue
        if any(leaf[0] == "port" and leaf[1] in ("clk", "ctl_clk") for leaf in db.leaves(net)):
            continue
        functions_of[db.truth(net)].append(net)
    progress("%d database nets indexed by function" % sum(len(nets) for nets in functions_of.values()))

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

    leaves = ref.leaves

    # Pick the registers whose next state reads a new register
    new_set = set(new_registers)
    new_keys = {("pin", base_name(name), "QN") for name in new_registers}
    progress("%d registers without an RTL name in each netlist" % len(unnamed))
    data_pins = lambda name: [bit for pin, bit in pins_of[name].items()
                              if not is_output(reference[name]["master"], pin, macro_directions)
                              and pin not in ("CLK",) and bit and not re.match(r"^\d+'[bh]", bit)]
    changed = []
    for name in reference_registers:
        if name in new_set:
            continue
        for bit in data_pins(name):
            if any(leaf in new_keys for leaf in leaves(bit)):
                changed.append(name)
                break
    progress("%d existing registers or macros read a new register: %s" % (len(changed), ", ".join(changed[:6])))
    for name in changed:
        if not reference[name]["master"].startswith("DFF"):
            raise NetlistError("%s reads a new register, and the ECO rewires only flops" % name)

    # Collect the logic of every cone to copy, down to nets that the database already has
    anchors = {}

    def anchor(net):
        if re.match(r"^\d+'[bh]", net) or any(leaf in new_keys for leaf in leaves(net)):
            return None
        if len(leaves(net)) > MAX_LEAVES:
            return None
        return functions_of.get(ref.truth(net))

    targets = new_registers + changed
    cone = []
    seen = set()
    stack = [bit for name in targets for bit in data_pins(name)]
    while stack:
        net = stack.pop()
        if net in anchors:
            continue
        driver = drivers.get(net)
        if driver is not None and driver[0] in seen:
            continue
        candidates = anchor(net)
        if candidates:
            anchors[net] = candidates
            continue
        if driver is None or cell_kind(reference[driver[0]]["master"], macros) != "logic":
            continue
        seen.add(driver[0])
        cone.append(driver[0])
        stack.extend(bit for pin, bit in pins_of[driver[0]].items()
                     if not is_output(reference[driver[0]]["master"], pin, macro_directions) and bit
                     and not re.match(r"^\d+'[bh]", bit))
    cone.sort()
    progress("%d logic cells in the cones to copy, which read %d nets that the database has" % (len(cone), len(anchors)))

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
        if bit in anchors:
            return "match {%s}" % " ".join("{%s}" % net for net in anchors[bit])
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
        "database_nets_read": len(anchors),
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
