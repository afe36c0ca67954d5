# Scan chain trace of a database

import os
import re
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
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


# Run an OpenROAD script that traces the chains of a database into a listing
def trace_database(odb, script, log_path, trace_path, extra_env=None):
    if not os.path.isfile(odb):
        raise CheckError(f"no database {odb}")
    env = dict(os.environ, DFT_ODB=os.path.abspath(odb), DFT_TRACE=trace_path, **(extra_env or {}))
    if os.path.exists(trace_path):
        os.remove(trace_path)
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script], log_path, env,
        relay=r"(trace|fault|netlist):|\[ERROR|Error")
    return read_trace(trace_path)


# Read a trace into chains of stages, each ending at its scan_out port
# A stage is (kind, name, slice chain, inverters before it, clock).
def read_trace(path):
    chains = {}
    flops = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("# scan flops"):
                flops = int(line.split("\t")[1])
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("flop", "slice", "port"):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position, kind, name = int(fields[0]), int(fields[1]), fields[2], fields[3]
            slice_chain = int(fields[4]) if kind == "slice" else None
            stages = chains.setdefault(chain, [])
            if stages and stages[-1][0] == "port" or len(stages) != position:
                raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
            stages.append((kind, name, slice_chain, int(fields[5]), fields[6]))
    if flops is None:
        raise CheckError(f"{path} holds no scan flop count, so the trace did not finish")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered from 0")
    for chain, stages in chains.items():
        if stages[-1][0] != "port":
            raise CheckError(f"{path}: chain {chain} does not reach a scan_out port")
    return chains, flops
