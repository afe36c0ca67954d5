#!/usr/bin/env python3
# BIST results of a netlist run

import argparse
import re
import sys

CONTROL = 0x000
STATUS = 0x004
RESULT_BASE = 0x800
CYCLE_LIMIT = 3000

# March C- makes 10 operations on each of the 256 addresses, so no complete run is shorter
MARCH_CYCLES = 10 * 256

MONITOR = re.compile(r"^bist_monitor: (\d+) (aw|w|ar|r) ([0-9a-fA-F]+)$")
RESET = re.compile(r"^bist_monitor: (\d+) rst_n ([01])$")
CLOCK = re.compile(r"^bist_monitor: clock ([0-9.]+) ns$")
ARMED = re.compile(r"^fakeram_256x64 (\S+): bit mask ([0-9a-fA-F]+) stuck at ([01]) at address (\d+)$")
MACRO_PATH = re.compile(r"u_slice(\d)\W.*u_bank(\d)\W+u_ram_(lo|hi)\W")


def say(text):
    print(f"check_bist: {text}", flush=True)


class Run:
    def __init__(self, start):
        self.start = start
        self.restarts = 0
        self.end = None
        self.status = None
        self.stopped = None
        self.results = {}


def result_slot(address):
    offset = address - RESULT_BASE
    if offset < 0 or offset >= 0x40 * 8 or offset % 4:
        return None
    slice_index, word = divmod(offset, 0x40)
    if word >= 0x20:
        return None
    return slice_index, word // 4


def read_log(path):
    events = []
    armed = {}
    clock = None
    verdict = None
    figure = None
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line.startswith("bist_monitor:"):
                match = MONITOR.match(line)
                reset = RESET.match(line)
                period = CLOCK.match(line)
                if match:
                    events.append((int(match.group(1)), match.group(2), int(match.group(3), 16)))
                elif reset:
                    events.append((int(reset.group(1)), "rst_n", int(reset.group(2))))
                elif period:
                    clock = float(period.group(1))
                else:
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
            elif line.startswith("fakeram_256x64 "):
                match = ARMED.match(line)
                place = MACRO_PATH.search(match.group(1) + "/") if match else None
                if not place:
                    raise ValueError(f"{path}:{number}: cannot read '{line}'")
                slice_index = int(place.group(1))
                macro = 2 * int(place.group(2)) + (place.group(3) == "hi")
                armed[(slice_index, macro)] = (int(match.group(4)), int(match.group(3)), int(match.group(2), 16))
            elif line.startswith("FIGURE mbist_cycles "):
                figure = int(line.split()[2])
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    return events, armed, clock, verdict, figure


# Pair the handshakes into transfers and follow each run from its start write
def find_runs(events):
    runs = []
    current = None
    addresses = []
    data = []
    reads = []
    for cycle, kind, value in events:
        if kind == "rst_n":
            if value == 0:
                addresses.clear()
                data.clear()
                reads.clear()
                if current and current.end is None:
                    current.stopped = cycle
                current = None
            continue
        if kind == "aw":
            addresses.append((cycle, value))
        elif kind == "w":
            data.append(value)
        elif kind == "ar":
            reads.append(value)
        elif kind == "r":
            if not reads:
                raise ValueError(f"read data at cycle {cycle} with no read address")
            address = reads.pop(0) & 0xFFC
            if current and current.end is None and current.stopped is None and address == STATUS and not value & 0x2:
                current.end = cycle
                current.status = value
            elif current and current.end is not None:
                slot = result_slot(address)
                if slot and slot not in current.results:
                    current.results[slot] = value
        if addresses and data:
            start, address = addresses.pop(0)
            value = data.pop(0)
            if address & 0xFFC == CONTROL and value & 0x1:
                if current and current.end is None and current.stopped is None:
                    current.restarts += 1
                else:
                    current = Run(start)
                    runs.append(current)
    return runs


def describe(slice_index, macro):
    dimension, half = divmod(macro, 2)
    return f"slice {slice_index} macro {macro} (dimension {dimension}, u_ram_{'hi' if half else 'lo'})"


def table_row(slice_index, macro, address):
    half = macro % 2
    return 2048 * half + 8 * address + slice_index


def judge_run(number, run, armed, fault_cycles, timed):
    errors = []
    faulted = fault_cycles == 0 or run.end < fault_cycles
    if fault_cycles and run.start < fault_cycles <= run.end:
        errors.append(f"run {number}: the fault ends at cycle {fault_cycles}, inside the run")
    cycles = run.end - run.start
    say(f"run {number}: start write at cycle {run.start}, STATUS with BIST_BUSY at 0 read at cycle {run.end}, "
        f"{cycles} cycles, STATUS {run.status:08x}" + (f", {run.restarts} more start writes during the run"
                                                       if run.restarts else ""))
    if cycles < MARCH_CYCLES:
        errors.append(f"run {number}: {cycles} cycles is too short for March C- on 256 addresses ({MARCH_CYCLES})")
    if timed and cycles > CYCLE_LIMIT:
        errors.append(f"run {number}: {cycles} cycles, the limit is {CYCLE_LIMIT}")
    if not run.results:
        say(f"run {number}: results not read")
        return errors
    if len(run.results) != 64:
        errors.append(f"run {number}: {len(run.results)} of the 64 BIST_RESULT registers read")
        return errors

    say(f"run {number}: BIST_RESULT(s,m) of all 64 macros")
    print(f"{'slice':>5} {'macro':>5} {'dim':>3} {'ram':>8} {'result':>10} {'verdict':>7} {'address':>7} "
          f"{'table row':>9} {'expected':>16}")
    failing = 0
    for slice_index in range(8):
        for macro in range(8):
            word = run.results[(slice_index, macro)]
            failed = bool(word >> 31)
            address = word & 0xFF
            failing += failed
            fault = armed.get((slice_index, macro)) if faulted else None
            expected = f"fail at {fault[0]}" if fault else "pass"
            row = f"0x{table_row(slice_index, macro, address):03X}" if failed else "-"
            ram = "u_ram_hi" if macro % 2 else "u_ram_lo"
            verdict = "fail" if failed else "pass"
            shown = address if failed else "-"
            hexadecimal = f"{word:08X}"
            print(f"{slice_index:>5} {macro:>5} {macro // 2:>3} {ram:>8} {hexadecimal:>10} {verdict:>7} {shown:>7} "
                  f"{row:>9} {expected:>16}")
            if word & 0x7FFFFF00:
                errors.append(f"run {number}: {describe(slice_index, macro)} reads {word:08X}, bits [30:8] set")
            elif fault and (not failed or address != fault[0]):
                errors.append(f"run {number}: {describe(slice_index, macro)} reads {word:08X}, "
                              f"expected a fail at address {fault[0]}")
            elif not fault and failed:
                errors.append(f"run {number}: {describe(slice_index, macro)} fails at address {address} "
                              f"(table row 0x{table_row(slice_index, macro, address):03X}), expected a pass")
    say(f"run {number}: {failing} of 64 macros fail")
    if bool(run.status & 0x4) != bool(failing) or not run.status & 0x8:
        errors.append(f"run {number}: STATUS {run.status:08x} does not match {failing} failing macros")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Decode and check the BIST results of a netlist run")
    parser.add_argument("log")
    parser.add_argument("--plusargs", default="", help="the plusargs of the run")
    parser.add_argument("--period", type=float, default=1.0, help="clk period in ns that the run must use")
    args = parser.parse_args()

    try:
        events, armed, clock, verdict, figure = read_log(args.log)
        runs = find_runs(events)
    except (OSError, ValueError) as problem:
        say(f"error: {problem}")
        print("NETLIST BIST FAIL (the log could not be read)")
        return 1

    fault_cycles = 0
    match = re.search(r"\+ram_fault_cycles=(\d+)", args.plusargs)
    if match:
        fault_cycles = int(match.group(1))
    say(f"{args.log}: {len(events)} register handshakes and resets, {len(runs)} BIST runs, "
        f"{len(armed)} macros with a stuck bit" + (f" until cycle {fault_cycles}" if fault_cycles else ""))

    errors = []
    if clock is None or abs(clock - args.period) > 1e-3:
        errors.append(f"clk period {clock} ns, expected {args.period} ns")
    judged = 0
    for number, run in enumerate(runs, 1):
        if run.stopped is not None:
            say(f"run {number}: start write at cycle {run.start}, stopped by rst_n at cycle {run.stopped}")
            continue
        if run.end is None:
            errors.append(f"run {number}: started at cycle {run.start} and never reported done")
            continue

        # The first run starts from an idle engine after power-up, so it is the one timed
        errors += judge_run(number, run, armed, fault_cycles, number == 1)
        judged += len(run.results) == 64
    if judged == 0:
        errors.append("no run had all 64 results read")
    if runs and runs[0].end is not None and figure is not None and runs[0].restarts == 0:
        if figure != runs[0].end - runs[0].start:
            errors.append(f"the bench's mbist_cycles is {figure}, the monitor counted {runs[0].end - runs[0].start}")
    if verdict != "BENCH PASS":
        errors.append(f"bench verdict {verdict or 'missing'}")

    for error in errors:
        say(f"error: {error}")
    if errors:
        print(f"NETLIST BIST FAIL ({len(errors)} errors)")
        return 1
    print(f"NETLIST BIST PASS ({judged} result sets checked, first run {runs[0].end - runs[0].start} cycles)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
