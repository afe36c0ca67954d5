#!/usr/bin/env python3
# IR drop split between the levels

import argparse
import json
import re
import sys
from pathlib import Path

SUPPLY_MV = 700.0
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
MODE_TEXT = re.compile(r" on the run (\S+), mode (\w+), corner (\w+)$")


class Unreadable(Exception):
    pass


def read_run(folder, top, mode):
    """Return {rail: (percent, millivolts, place, status)} of one sign-off run."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} is not a sign-off report ({error})")
    if report.get("top") != top:
        raise Unreadable(f"{path} is a run of {report.get('top')}, not {top}")

    # Check that the power behind the drop is the mode's
    power = checks.get("power")
    if not power:
        raise Unreadable(f"{path} has no power check, so its mode is not known")
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    found = MODE_TEXT.search(totals[0]) if totals else None
    if not found:
        raise Unreadable(f"{path}: power total line not understood: {totals[:1]}")
    if found[2] != mode:
        raise Unreadable(f"{path} measured power in mode {found[2]}, not {mode}")

    # Read each rail's worst drop
    ir = checks.get("ir")
    if not ir:
        raise Unreadable(f"{path} has no ir check")
    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            raise Unreadable(f"{path}: ir item {name!r} is not a rail's drop: {item.get('text')}")
        parsed = DROP_TEXT.match(item.get("text", ""))
        if not parsed:
            raise Unreadable(f"{path}: {name} line not understood: {item.get('text')!r}")
        percent = float(parsed[1])
        millivolts = float(parsed[3])

        # Check that the percentage is of a 0.7 V supply, within the rounding of the
        # millivolts as printed (12.8 mV stands for 12.75 to 12.85)
        decimals = len(parsed[3].split(".")[1]) if "." in parsed[3] else 0
        rounding = 0.5 * 10.0 ** -decimals
        if abs(percent / 100.0 * SUPPLY_MV - millivolts) > rounding + 0.002 * millivolts:
            raise Unreadable(f"{path}: {name} gives {percent} % for {millivolts} mV, not of a {SUPPLY_MV:.0f} mV supply")
        drops[name.removeprefix("drop/")] = (percent, millivolts, parsed[4], item.get("status"))
    print(f"ir-split: {path}: {top}, run {found[1]}, mode {found[2]}, corner {found[3]}, rails {', '.join(sorted(drops))}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add each rail's slice and top IR drop and hold the sum to 3% of 0.7 V.")
    parser.add_argument("--func", nargs=2, metavar=("SLICE", "TOP"), required=True, help="sign-off folders in func mode")
    parser.add_argument("--mbist", nargs=2, metavar=("SLICE", "TOP"), required=True, help="sign-off folders in mbist mode")
    arguments = parser.parse_args()

    failures = []
    rows = []
    for mode, (slice_folder, top_folder) in (("func", arguments.func), ("mbist", arguments.mbist)):
        drops = []
        for folder, top in ((slice_folder, "bank_slice"), (top_folder, "casper_jpu")):
            try:
                drops.append(read_run(folder, top, mode))
            except Unreadable as error:
                failures.append(f"{mode}: {error}")
        if len(drops) < 2:
            continue
        slice_drops, top_drops = drops

        # Add the levels rail by rail
        for rail in sorted(set(RAILS) | slice_drops.keys() | top_drops.keys()):
            if rail not in slice_drops or rail not in top_drops:
                failures.append(f"{mode}: rail {rail} is missing at the {'slice' if rail not in slice_drops else 'top'}")
                continue
            slice_pct, slice_mv, slice_place, _ = slice_drops[rail]
            top_pct, top_mv, top_place, _ = top_drops[rail]
            total = slice_pct + top_pct
            rows.append((mode, rail, slice_pct, top_pct, total, total <= LIMIT_PCT))
            if total > LIMIT_PCT:
                failures.append(f"{mode}: {rail} drops {total:.3f} % (slice {slice_mv:.2f} mV at {slice_place}, "
                                f"top {top_mv:.2f} mV at {top_place}), over {LIMIT_PCT:g} %")

    # Print the table and the verdict
    if rows:
        print(f"ir-split: {'mode':<6} {'rail':<5} {'slice %':>8} {'top %':>8} {'sum %':>8}  limit {LIMIT_PCT:g} %")
        for mode, rail, slice_pct, top_pct, total, ok in rows:
            print(f"ir-split: {mode:<6} {rail:<5} {slice_pct:8.3f} {top_pct:8.3f} {total:8.3f}  {'ok' if ok else 'OVER'}")
    for failure in failures:
        print(f"ir-split: FAIL {failure}")
    if failures:
        print("IR SPLIT FAIL")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
