#!/usr/bin/env python3
"""Top ECO slack by mode and corner, before and after the hold repair.

Each stage has a table for every mode of the top at both corners (eco_modes.tcl,
the top with the slice views) and one for each flat mode at both corners
(flat_timing.tcl, both levels' netlists), and every one of them is judged.
"""

import argparse
import csv
import sys

MODES = ("func", "mbist", "shift", "capture")
FLAT_MODES = ("func", "shift")
CORNERS = ("slow", "fast")
# (label, file prefix, modes): the top with the slice views, and both levels flat
VIEWS = (("", "", MODES), ("flat ", "flat_", FLAT_MODES))


def read_stage(folder, stage):
    worst = {}
    endpoints = {}
    for label, prefix, modes in VIEWS:
        read_tables(folder, stage, label, prefix, modes, worst, endpoints)
    return worst, endpoints


def read_tables(folder, stage, label, prefix, modes, worst, endpoints):
    for mode in modes:
        for corner in CORNERS:
            path = f"{folder}/eco_{stage}_{prefix}{mode}_{corner}.tsv"
            try:
                stream = open(path, newline="")
            except OSError as error:
                sys.exit(f"eco table: {error}")
            with stream:
                rows = list(csv.reader(stream, delimiter="\t"))
            if not rows or rows[0] != ["check", "mode", "corner", "endpoint", "slack_ps"]:
                sys.exit(f"eco table: {path} has no header")
            for row in rows[1:]:
                if len(row) != 5 or row[1] != mode or row[2] != corner:
                    sys.exit(f"eco table: {path} has an unparsed line: {row}")
                check, _, _, endpoint, slack = row
                try:
                    value = float(slack)
                except ValueError:
                    sys.exit(f"eco table: {path} has an unparsed slack: {row}")
                if check.startswith("worst_"):
                    worst[(check[6:], label + mode, corner)] = value
                elif check in ("setup", "hold"):
                    key = (check, endpoint)
                    endpoints[key] = min(value, endpoints.get(key, value))
                else:
                    sys.exit(f"eco table: {path} has an unknown check: {row}")
            for check in ("setup", "hold"):
                if (check, label + mode, corner) not in worst:
                    sys.exit(f"eco table: {path} gives no worst {check}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--hold-floor", type=float, required=True)
    parser.add_argument("--hold-target", type=float, required=True)
    args = parser.parse_args()

    before, before_ends = read_stage(args.folder, "before")
    after, after_ends = read_stage(args.folder, "after")

    # Print every mode and corner
    print(f"{'mode':13} {'corner':6} {'setup before':>13} {'setup after':>12} {'hold before':>12} {'hold after':>11}")
    problems = []
    for mode in [label + mode for label, _, modes in VIEWS for mode in modes]:
        for corner in CORNERS:
            figures = [before[("setup", mode, corner)], after[("setup", mode, corner)],
                       before[("hold", mode, corner)], after[("hold", mode, corner)]]
            print(f"{mode:13} {corner:6} {figures[0]:+13.2f} {figures[1]:+12.2f} {figures[2]:+12.2f} {figures[3]:+11.2f}")
            if figures[1] < 0:
                problems.append(f"setup {figures[1]:+.2f} ps in {mode} at {corner}")
            floor = args.hold_floor if corner == "fast" else 0.0
            if figures[3] < floor:
                problems.append(f"hold {figures[3]:+.2f} ps in {mode} at {corner}, floor {floor:.1f} ps")

    # Print the endpoints that were under the hold target
    for (check, endpoint), slack in sorted(before_ends.items(), key=lambda item: item[1]):
        if check == "hold" and slack < args.hold_target:
            now = after_ends.get(("hold", endpoint))
            shown = f"{now:+.2f} ps" if now is not None else "over 30 ps"
            print(f"eco table: {endpoint} hold {slack:+.2f} ps before, {shown} after (worst of every mode and corner)")

    if problems:
        print("eco table: FAIL, " + ", ".join(problems))
        return 1
    print("eco table: PASS, every mode and corner meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
