#!/usr/bin/env python3
# SDF and netlists for Icarus

import argparse
import os
import re
import sys
import time

STARTED = time.time()
ESCAPED = re.compile(r"\\(\S+)(?=\s)")
PLAIN = re.compile(r"(?<![\\\w$])[A-Za-z_][\w$]*")
NUMBER = re.compile(r"-?\d+\.\d*")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
GROUP_SIZE = 256


def say(text):
    print(f"[{time.time() - STARTED:6.1f} s] icarus_sdf: {text}", flush=True)


def plain(name):
    return re.sub(r"\W", "_", name)


# Read the output pins of every kit cell
def kit_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as models:
            text = models.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, re.S | re.M):
            pins = set()
            for declared in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins |= {pin.strip() for pin in declared.split(",")}
            outputs[name] = pins
    return outputs


# Icarus splits an SDF path at every dot and slash, escaped or not, so every
# escaped name gets a plain one in the netlists and in the SDF alike
def make_plain(text, source):
    taken = set(PLAIN.findall(ESCAPED.sub(" ", text)))
    chosen = {}
    for name in set(ESCAPED.findall(text)):
        new = plain(name)
        if new in taken or chosen.get(new, name) != name:
            raise ValueError(f"{source}: {name} would become {new}, which is taken")
        chosen[new] = name
    return ESCAPED.sub(lambda match: plain(match.group(1)), text), len(chosen)


# Icarus finds each SDF cell by a linear search of its scope, which takes
# hours over the 28,000 cells of a slice, so the cells are put into
# submodules of 256 and the SDF paths name the submodule too
def group_cells(text, source, outputs, modules):
    header, _, rest = text.partition(";")
    module = re.match(r"\s*module\s+(\w+)", header).group(1)
    statements = rest.rsplit("endmodule", 1)[0].split(";")
    kept = []
    cells = []
    hierarchy = {}
    external = set()
    for statement in statements:
        match = STATEMENT.match(statement)
        if match and match.group(1) in outputs:
            cells.append((match.group(1), match.group(2), PIN.findall(match.group(3))))
            continue
        if match and match.group(1) not in ("input", "output", "wire", "inout"):
            if match.group(1) in modules:
                hierarchy[match.group(2)] = match.group(1)
            external |= set(PLAIN.findall(match.group(3)))
        elif statement.strip().startswith(("input", "output", "inout")):
            external |= set(PLAIN.findall(statement))
        if statement.strip():
            kept.append(statement)

    groups = [cells[start:start + GROUP_SIZE] for start in range(0, len(cells), GROUP_SIZE)]
    users = {}
    for number, group in enumerate(groups):
        for _, _, pins in group:
            for _, net in pins:
                users.setdefault(net, set()).add(number)

    placed = {}
    bodies = []
    instances = []
    for number, group in enumerate(groups):
        name = f"{module}_cells{number}"
        driven = {net for cell, _, pins in group for pin, net in pins if pin in outputs[cell]}
        nets = sorted({net for _, _, pins in group for _, net in pins if net})
        ports = [net for net in nets if "[" in net or net.split("[")[0] in external or len(users[net]) > 1]
        inner = [net for net in nets if net not in ports]
        names = {net: plain(net) for net in ports}
        if len(set(names.values())) != len(names) or set(names.values()) & set(inner):
            raise ValueError(f"{source}: port names of {name} collide")
        lines = [f"module {name} ({', '.join(names[net] for net in ports)});"]
        lines += [f"  {'output' if net in driven else 'input'} {names[net]};" for net in ports]
        lines += [f"  wire {net};" for net in inner]
        for cell, instance, pins in group:
            connections = ", ".join(f".{pin}({names.get(net, net)})" for pin, net in pins)
            lines.append(f"  {cell} {instance} ({connections});")
            placed[instance] = f"cells{number}"
        lines.append("endmodule")
        bodies.append("\n".join(lines))
        connections = ", ".join(f".{names[net]}({net})" for net in ports)
        instances.append(f" {name} cells{number} ({connections})")

    grouped = f"{header};" + ";".join(kept + instances) + ";\nendmodule\n\n" + "\n\n".join(bodies) + "\n"
    return module, grouped, placed, hierarchy, len(cells), len(groups)


def in_ns(line):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) / 1000.0:.6f}", line)


# Follow an SDF instance path down the hierarchy and add the submodule of its cell
def grouped_path(path, top, placed, hierarchy):
    elements = [plain(element.replace("\\", "")) if "\\" in element else element
                for element in re.split(r"(?<!\\)/", path)]
    module = top
    result = []
    for element in elements[:-1]:
        result.append(element)
        module = hierarchy[module].get(element)
        if module is None:
            raise ValueError(f"no module instance {'/'.join(result)}")
    cell = elements[-1]
    if cell not in placed[module]:
        raise ValueError(f"no cell {path} in a submodule of {module}")
    return "/".join(result + [placed[module][cell], cell])


# Keep the unconditional cell delays of every cell but the macros, in ns, on
# the RVT cell names that the netlists were mapped to.
# Icarus reads the values in the cells' own unit and ignores TIMESCALE, rejects
# COND expressions written with ~ and &, and checks no timing, so conditional
# delays and timing checks are dropped. The macro model has no specify block.
def filter_sdf(source, target, top, placed, hierarchy):
    counts = dict(cells=0, iopath=0, cond=0, interconnect=0, checks=0, macros=0)
    with open(source) as sdf, open(target, "w") as output:
        cell = None
        kept = 0
        skip_next = False
        in_checks = False
        for line in sdf:
            stripped = line.strip()
            if line.startswith(" (CELL"):
                cell, kept = [line], 0
            elif cell is None:
                if stripped.startswith("(TIMESCALE"):
                    line = " (TIMESCALE 1ns)\n"
                output.write(line)
            elif line.startswith(" )"):
                cell.append(line)
                if any('CELLTYPE "fakeram_256x64"' in entry for entry in cell):
                    counts["macros"] += 1
                elif kept:
                    output.writelines(cell)
                    counts["cells"] += 1
                cell = None
            elif in_checks:
                if line.startswith("  )"):
                    in_checks = False
                else:
                    counts["checks"] += 1
            elif skip_next:
                skip_next = False
            elif stripped.startswith("(TIMINGCHECK"):
                in_checks = True
            elif stripped.startswith("(COND"):
                counts["cond"] += 1
                skip_next = True
            elif stripped.startswith("(INTERCONNECT"):
                counts["interconnect"] += 1
            elif stripped.startswith("(IOPATH"):
                cell.append(in_ns(line))
                kept += 1
                counts["iopath"] += 1
            elif stripped.startswith("(CELLTYPE"):
                cell.append(re.sub(r"_ASAP7_75t_(L|SL)\"", '_ASAP7_75t_R"', line))
            elif stripped.startswith("(INSTANCE ") and not any('"fakeram_256x64"' in entry for entry in cell):
                path = stripped[len("(INSTANCE "):-1]
                cell.append(f"  (INSTANCE {grouped_path(path, top, placed, hierarchy)})\n")
            else:
                cell.append(line)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Netlists and an SDF file that Icarus can annotate")
    parser.add_argument("--kit", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--top", default="casper_jpu")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    try:
        outputs = kit_outputs([os.path.join(args.kit, name) for name in sorted(os.listdir(args.kit))
                               if name.startswith("asap7sc7p5t_") and name.endswith(".v")])
        texts = {}
        for path in args.netlists:
            with open(path) as netlist:
                texts[path] = netlist.read()
        modules = {re.search(r"^\s*module\s+(\w+)", text, re.M).group(1) for text in texts.values()}
        placed = {}
        hierarchy = {}
        for path, text in texts.items():
            text, renamed = make_plain(text, path)
            module, grouped, placed[module], hierarchy[module], count, groups = \
                group_cells(text, path, outputs, modules)
            target = os.path.join(args.out, f"{module}.v")
            with open(target, "w") as netlist:
                netlist.write(grouped)
            say(f"{module}: {renamed} escaped names made plain, {count} cells in {groups} submodules, {target}")
        target = os.path.join(args.out, os.path.basename(args.sdf))
        counts = filter_sdf(args.sdf, target, args.top, placed, hierarchy)
    except (OSError, ValueError, KeyError) as problem:
        say(f"error: {problem}")
        return 1
    say(f"{target}: {counts['iopath']} cell delays of {counts['cells']} cells kept, in ns")
    say(f"left out: {counts['interconnect']} wire delays, {counts['cond']} conditional delays, "
        f"{counts['checks']} timing checks, {counts['macros']} macros")
    if counts["iopath"] == 0:
        say("error: no cell delay kept")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
