#!/usr/bin/env python3
# Casper-JPU ECO 1 frozen table

import argparse
import re
import sys

HEADER = """# ECO 1's [frozen] table, written by flow/casper_jpu/eco1_frozen.py (make eco1-frozen)
# from release 1.2's final DEF and ECO 1's final DEF. Do not edit it by hand:
# make eco1-frozen-check fails when a rebuild removes other cells.
"""

REASON = ("ECO 1 replaces the logic of the read data registers' old cones, which eco1_func.tcl "
          "removes once nothing reads it (%d cells). The rows where its new cells and hold buffers "
          "were placed are refilled, and %d fill and decap cells of those gaps are removed or take "
          "another width in place, which the placement check does not count.")


def read_components(path):
    components = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", line)
            if match:
                name = match.group(1).replace("\\", "")
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                components[name] = (match.group(2), place.groups() if place else None)
    if not components:
        sys.exit("eco1 frozen: %s has no components" % path)
    return components


def main():
    parser = argparse.ArgumentParser(description="Write ECO 1's frozen table from the start and final DEF")
    parser.add_argument("--start", required=True)
    parser.add_argument("--start-odb", required=True, help="start database as sign-off names it")
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Compare the two layouts cell by cell
    start = read_components(arguments.start)
    final = read_components(arguments.final)
    # Fill and decap cells are named FILLER_ROW_SITE by the filler placer, so a
    # refilled gap can keep a name with another master at the same place.
    removed = sorted(name for name in start if name not in final)
    changed = sorted(name for name in start if name in final and start[name] != final[name])
    added = [name for name in final if name not in start]
    is_fill = lambda name: name.startswith("FILLER_")
    logic = [name for name in removed if not is_fill(name)]
    fillers = sorted([name for name in removed if is_fill(name)] + [name for name in changed if is_fill(name)])
    moved = [name for name in changed if not is_fill(name) or start[name][1] != final[name][1]]
    print("eco1 frozen: %d start cells, %d logic cells removed, %d fill cells removed or refilled, %d moved, %d added" % (
        len(start), len(logic), len(fillers), len(moved), len(added)))
    if moved:
        sys.exit("eco1 frozen: start cells moved or changed master, such as %s" % ", ".join(moved[:5]))

    # Write the table
    with open(arguments.out, "w") as stream:
        stream.write(HEADER + "\n[frozen]\n")
        stream.write('start = "%s"\n' % arguments.start_odb)
        stream.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        stream.write('reason = "%s"\n' % (REASON % (len(logic), len(fillers))))
        stream.write("except = [\n")
        for name in logic:
            stream.write('  "%s",\n' % name)
        stream.write("]\n")
    print("eco1 frozen: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
