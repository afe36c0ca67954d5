#!/usr/bin/env python3
# Scan shift and capture simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
STARTED = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"[{time.time() - STARTED:7.1f} s] {text}", flush=True)


def run(command, log_path, env=None, relay=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=env, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            if relay and re.match(relay, line):
                say(line.rstrip())
        process.wait()
    if process.returncode != 0:
        raise CheckError(f"{command[0]} failed with exit code {process.returncode}, see {log_path}")


def read_listing(path, traced=False):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("# scan flops"):
                chains["flops"] = int(line.split("\t")[1])
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            stage = (name, int(fields[3])) if traced and fields[3] != "-" else (name, None)
            chains.setdefault(chain, []).append(stage)
            if len(chains[chain]) != position + 1:
                raise CheckError(f"{path}: chain {chain} position {position} out of order")
    return chains


# Netlists and models

def write_netlist(odb, name, out, fault_env):
    if not os.path.exists(odb):
        raise CheckError(f"no database {odb}")
    netlist = os.path.join(out, f"{name}.v")
    trace = os.path.join(out, f"{name}_trace.tsv")
    env = dict(os.environ, DFT_ODB=os.path.abspath(odb), DFT_NETLIST=netlist, DFT_TRACE=trace, **fault_env)
    say(f"writing the {name} netlist from {odb}")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", os.path.join(HERE, "netlist.tcl")],
        os.path.join(out, f"{name}_netlist.log"), env, relay=r"(trace|fault):")

    # Map the L and SL cells onto the kit's RVT models, which have the same functions
    with open(netlist) as source:
        text = source.read()
    simulated = os.path.join(out, f"{name}_sim.v")
    with open(simulated, "w") as target:
        target.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
    return simulated, read_listing(trace, traced=True)


def cell_models(out):
    # Delay every sequential output by 50 ps. With zero delay, a flop behind a clock gate
    # sees its neighbour's new value in the same time step and the chain skips a bit.
    sequential = os.path.join(KIT_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(sequential):
        raise CheckError(f"no kit models in {KIT_MODELS}")
    with open(sequential) as source:
        text = source.read()
    delayed, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", r"\1buf #0.05 (\2, \3);", text, flags=re.M)
    if count == 0:
        raise CheckError("no sequential outputs found in the kit models")
    path = os.path.join(out, "sequential_delayed.v")
    with open(path, "w") as target:
        target.write(delayed)
    combinational = [os.path.join(KIT_MODELS, f"asap7sc7p5t_{group}_RVT_TT_201020.v")
                     for group in ("AO", "INVBUF", "OA", "SIMPLE")]
    return combinational + [path, os.path.join(ROOT, "tb/models/fakeram_256x64.v")]


def simulate(out, name, top, netlists, models, stimulus):
    chains = len(stimulus[0]) - 1
    stimulus_path = os.path.join(out, f"{name}_stimulus.txt")
    response_path = os.path.join(out, f"{name}_response.txt")
    with open(stimulus_path, "w") as target:
        for row in stimulus:
            target.write("".join(str(bit) for bit in reversed(row)) + "\n")
    binary = os.path.join(out, f"{name}.vvp")
    say(f"compiling {name} with Icarus")
    run(["iverilog", "-g2005", "-o", binary, "-P", f"scan_tb.TOP={top}", "-P", f"scan_tb.CHAINS={chains}",
         "-P", f"scan_tb.CYCLES={len(stimulus)}", os.path.join(HERE, "scan_tb.v")] + netlists + models,
        os.path.join(out, f"{name}_compile.log"))
    say(f"simulating {len(stimulus)} cycles on {chains} chains")
    run(["vvp", "-n", binary, f"+stimulus={stimulus_path}", f"+response={response_path}"],
        os.path.join(out, f"{name}_sim.log"), relay=r"scan_tb:")
    response = []
    with open(response_path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith(("//", "@")):
                response.append(line[::-1].lower())
    if len(response) != len(stimulus):
        raise CheckError(f"{len(response)} response cycles for {len(stimulus)} driven")
    return response


# Expected chains

def chain_lengths(level, traces, slice_listing):
    listed = read_listing(slice_listing)
    slice_chains = {k: [name for name, _ in stages] for k, stages in traces["bank_slice"].items() if k != "flops"}
    if {k: [name for name, _ in stages] for k, stages in listed.items()} != slice_chains:
        raise CheckError(f"the slice database does not match its listing {slice_listing}")
    slice_lengths = {k: len(listed[k]) for k in listed}

    # Every scan flop of each level must sit on one of its chains
    for name, trace in traces.items():
        flops = trace.pop("flops")
        chained = sum(slice_chain is None for stages in trace.values() for _, slice_chain in stages)
        say(f"{name}: {chained} of {flops} scan flops on chains")
        if chained != flops:
            raise CheckError(f"{flops - chained} scan flops of {name} are on no chain")
    if level == "slice":
        return slice_lengths
    lengths = {}
    for chain, stages in traces["casper_jpu"].items():
        lengths[chain] = sum(1 if slice_chain is None else slice_lengths[slice_chain]
                             for _, slice_chain in stages)
    return lengths


# Shift test

# Find the delay and inversion at which scan_out repeats scan_in, with no X after the delay
def measure(driven, seen, window):
    for delay in range(1, len(driven) - window + 1):
        if seen[delay] not in "01":
            continue
        inversion = int(seen[delay]) ^ driven[0]
        if all(seen[t] in "01" and int(seen[t]) ^ inversion == driven[t - delay] for t in range(delay, len(driven))):
            return delay, inversion
    return None, None


def shift_test(args, lengths, netlists, models, top):
    # Shift for the longest chain plus 64 cycles, so that every chain shows at least
    # 64 bits of the pattern and a length one off cannot match by chance
    margin = 64
    cycles = max(lengths.values()) + margin
    chains = len(lengths)
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(chains)] + [1] for _ in range(cycles)]
    response = simulate(args.out, "shift", top, netlists, models, stimulus)

    say("chain  expected  measured  inversion  result")
    failed = 0
    for chain in sorted(lengths):
        driven = [row[chain] for row in stimulus]
        seen = [row[chain] for row in response]
        delay, inversion = measure(driven, seen, margin)
        expected = lengths[chain]
        good = delay == expected and inversion == expected % 2
        failed += not good
        shown = "none" if delay is None else str(delay)
        parity = "-" if inversion is None else ("odd" if inversion else "even")
        say(f"{chain:5d}  {expected:8d}  {shown:>8}  {parity:>9}  {'pass' if good else 'FAIL'}")
    return failed


# Capture test through the collar bypass

def capture_test(args, chains, netlist_files, models):
    place = {}
    for chain, stages in chains.items():
        for position, (name, _) in enumerate(stages):
            place[re.sub(r"\$_\w+$", "", name)] = (chain, position)
    generator = random.Random(args.seed)
    load = {register: generator.getrandbits(1) for register in place}

    def put(register, value, width=1):
        for bit in range(width):
            name = f"{register}[{bit}]" if width > 1 else register
            if name not in place:
                raise CheckError(f"register {name} is not on a chain")
            load[name] = (value >> bit) & 1

    # Keep the slice out of reset and the collars on the functional side
    put("reset_n_q", 1)
    put("u_bist/bist_select", 0)

    # Read bank 0 through its low collar and bank 1 through its high one, each with a
    # record write pending so that the macro inputs are set by scan-loaded registers alone
    expected = {}
    for bank in (0, 1):
        read_high = bank
        address = generator.getrandbits(8)
        data = generator.getrandbits(64)
        tag = generator.getrandbits(7)
        put(f"u_bank{bank}/read_pending", 1)
        put(f"u_bank{bank}/read_high", read_high)
        put(f"u_bank{bank}/write_pending", 1)
        put(f"u_bank{bank}/write_row_q", (read_high << 8) | address, 9)
        put(f"u_bank{bank}/write_data_q", data, 64)
        put(f"u_bank{bank}/read_tag", tag, 7)
        bypass = {}
        for side in ("lo", "hi"):
            bypass[side] = generator.getrandbits(64)
            put(f"u_bank{bank}/u_collar_{side}/bypass_data", bypass[side], 64)

        # Alternate the bits of the field that bank 0 projects, so that a bypass bit
        # swapped with its neighbour changes the captured code
        if bank == 0:
            bypass["lo"] = (bypass["lo"] & ~(0xFFFF << 32)) | (0x5555 << 32)
            put("u_bank0/u_collar_lo/bypass_data", bypass["lo"], 64)
        record = bypass["hi" if read_high else "lo"]
        fields = [(record >> (16 * field)) & 0xFFFF for field in range(4)]

        # Set tight bounds, so that one wrong record bit in an enabled field fails the row.
        # Bank 0 passes with field 2 off and projected. Bank 1 fails on field 3 alone.
        if bank == 0:
            enable, project = 0b1011, 2
            bounds = [(value, value) for value in fields]
        else:
            enable, project = 0b1111, 3
            bounds = [(value, value) for value in fields[:3]]
            bounds.append((fields[3] + 1, 0xFFFF) if fields[3] < 0xFFFF else (0, fields[3] - 1))
        for field in range(4):
            put(f"u_registers/dimension[{bank}].field[{field}].low", bounds[field][0], 16)
            put(f"u_registers/dimension[{bank}].field[{field}].high", bounds[field][1], 16)
            put(f"u_registers/field_enable[{4 * bank + field}]", (enable >> field) & 1)
        put(f"u_registers/project_field[{2 * bank}]", project & 1)
        put(f"u_registers/project_field[{2 * bank + 1}]", project >> 1)
        passed = all(not (enable >> field) & 1 or bounds[field][0] <= fields[field] <= bounds[field][1]
                     for field in range(4))
        code = fields[project]
        side = "hi" if read_high else "lo"
        expected[f"bank {bank} collar {side} read path"] = \
            (f"u_bank{bank}/result_entry", 24, (tag << 17) | (int(passed) << 16) | code)

        # Observe the folded macro inputs: write enable, chip enable and address on the data
        for side in ("lo", "hi"):
            chip_enable = int((side == "hi") == bool(read_high))
            folded = data ^ ((1 << 9) | (chip_enable << 8) | address)
            expected[f"bank {bank} collar {side} observe"] = (f"u_bank{bank}/u_collar_{side}/bypass_data", 64, folded)

    # Shift the load in, capture once, shift it out
    lengths = {chain: len(stages) for chain, stages in chains.items()}
    longest = max(lengths.values())
    names = {chain: [re.sub(r"\$_\w+$", "", name) for name, _ in stages] for chain, stages in chains.items()}
    stimulus = []
    for cycle in range(longest):
        row = []
        for chain in sorted(chains):
            position = longest - 1 - cycle
            row.append(load[names[chain][position]] ^ (position % 2) if position < lengths[chain] else 0)
        stimulus.append(row + [1])
    stimulus.append([0] * len(chains) + [0])
    stimulus += [[generator.getrandbits(1) for _ in chains] + [1] for _ in range(longest + 1)]
    response = simulate(args.out, "capture", 0, netlist_files, models, stimulus)

    captured = {}
    for chain in sorted(chains):
        length = lengths[chain]
        for position in range(length):
            seen = response[longest + length - position][chain]
            shift = (length - 1 - position) % 2
            captured[names[chain][position]] = int(seen) ^ shift ^ 1 if seen in "01" else None

    say("check                            expected             captured             result")
    failed = 0
    for label, (register, width, value) in expected.items():
        bits = [captured[f"{register}[{bit}]"] for bit in range(width)]
        if None in bits:
            shown, good = "unknown", False
        else:
            seen = sum(bit << position for position, bit in enumerate(bits))
            shown, good = f"{seen:#018x}", seen == value
        failed += not good
        say(f"{label:32s} {value:#018x}  {shown:>18}   {'pass' if good else 'FAIL'}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan simulation of the placed netlists")
    parser.add_argument("test", choices=["shift", "capture"])
    parser.add_argument("--level", choices=["slice", "top"], default="slice")
    parser.add_argument("--slice-odb", default="build/bank_slice/results/asap7/bank_slice/base/3_place.odb")
    parser.add_argument("--slice-listing", default="build/bank_slice/results/asap7/bank_slice/base/scan_chains.tsv")
    parser.add_argument("--top-odb", default="build/casper_jpu/results/asap7/casper_jpu/base/3_place.odb")
    parser.add_argument("--out", default="build/dft/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", default="", help="'CHAIN POSITION': skip the flop before it")
    parser.add_argument("--move-loads", default="", help="'FROM TO': move FROM's functional loads onto TO")
    args = parser.parse_args()
    os.chdir(ROOT)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    name = f"{args.test} {args.level}"
    try:
        fault = {"DFT_BREAK": args.break_chain, "DFT_MOVE_LOADS": args.move_loads}
        slice_fault = fault if args.level == "slice" else {}
        top_fault = fault if args.level == "top" else {}
        slice_netlist, slice_trace = write_netlist(args.slice_odb, "bank_slice", args.out, slice_fault)
        traces = {"bank_slice": slice_trace}
        netlists = [slice_netlist]
        if args.level == "top":
            top_netlist, traces["casper_jpu"] = write_netlist(args.top_odb, "casper_jpu", args.out, top_fault)
            netlists.append(top_netlist)
        lengths = chain_lengths(args.level, traces, args.slice_listing)
        models = cell_models(args.out)
        if args.test == "shift":
            failed = shift_test(args, lengths, netlists, models, int(args.level == "top"))
        else:
            if args.level != "slice":
                raise CheckError("the capture test runs on the slice")
            failed = capture_test(args, read_listing(args.slice_listing), netlists, models)
    except CheckError as error:
        say(f"error: {error}")
        print(f"SCAN {name.upper()} FAIL (could not run)")
        return 1
    print(f"SCAN {name.upper()} {'FAIL' if failed else 'PASS'} ({time.time() - STARTED:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
