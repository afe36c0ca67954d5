#!/usr/bin/env python3
# Netlists on the kit's cell models

import argparse
import os
import re
import sys
import time

STARTED = time.time()
KIT_GROUPS = ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020")
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\s*\)\s*;[ \t]*\n", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def say(text):
    print(f"[{time.time() - STARTED:6.1f} s] netlist_cells: {text}", flush=True)


def kit_files(kit):
    return [os.path.join(kit, f"asap7sc7p5t_{group}.v") for group in KIT_GROUPS]


# Write a file only when its text changes, so that make rebuilds nothing for an unchanged netlist
def write_changed(path, text):
    if os.path.isfile(path):
        with open(path) as old:
            if old.read() == text:
                return False
    with open(path, "w") as output:
        output.write(text)
    return True


def modules_in(path):
    with open(path) as source:
        return set(MODULE.findall(source.read()))


def main():
    parser = argparse.ArgumentParser(description="Map L and SL cells onto the kit's RVT models")
    parser.add_argument("--kit", required=True, help="folder of the kit's standard-cell Verilog")
    parser.add_argument("--model", action="append", default=[], help="another model file, such as the macro's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="file to list the written netlists in")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Collect the modules that have a model
    known = set()
    for path in kit_files(args.kit) + args.model + args.netlists:
        if not os.path.isfile(path):
            say(f"error: {path} is missing")
            return 1
        known |= modules_in(path)
    say(f"{len(known)} modules in the kit's models, the macro model and the netlists")

    missing = {}
    written = []
    changed = False
    for path in args.netlists:
        with open(path) as source:
            text = source.read()
        names = MODULE.findall(text)
        if len(names) != 1:
            say(f"error: {path} holds {len(names)} modules, expected one")
            return 1

        # Drop tap, fill and decap cells, which have no ports and no function
        text, physical = PHYSICAL_ONLY.subn("", text)

        # Map the L and SL cells onto the RVT models, which have the same functions
        text, mapped = re.subn(r"\b(\w+)_ASAP7_75t_(L|SL)\b(?=\s+\S+\s*\()", r"\1_ASAP7_75t_R", text)

        # Check that every instance has a model
        cells = {}
        for cell, _ in INSTANCE.findall(text):
            if cell not in KEYWORDS:
                cells[cell] = cells.get(cell, 0) + 1
        for cell, count in cells.items():
            if cell not in known:
                missing[cell] = missing.get(cell, 0) + count
        target = os.path.join(args.out, f"{names[0]}.v")
        fresh = write_changed(target, text)
        changed |= fresh
        written.append(target)
        say(f"{names[0]}: {sum(cells.values())} instances of {len(cells)} cells, {mapped} mapped to RVT, "
            f"{physical} physical-only dropped, {target} {'written' if fresh else 'unchanged'}")

    if missing:
        for cell, count in sorted(missing.items()):
            say(f"error: no model for {cell} ({count} instances)")
        return 1
    if args.list:
        listing = "\n".join(written) + "\n"
        if changed and os.path.isfile(args.list):
            os.remove(args.list)
        write_changed(args.list, listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
