#!/usr/bin/env python3
# Four-state reset simulation of the RTL

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
STARTED = time.time()


def say(text):
    print(f"[{time.time() - STARTED:6.1f} s] {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL")
    parser.add_argument("--rtl", default="rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--out", default="build/dft/xstate")
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)

    # Take the sources from the design description
    with open("designs/casper_jpu.json") as design:
        files = json.load(design)["files"]
    sources = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
               for path in files]
    models = ["tb/models/ICGx1_ASAP7_75t_R.v", "tb/models/fakeram_256x64.v"]
    missing = [path for path in sources + models if not os.path.exists(path)]
    if missing:
        say(f"error: missing {' '.join(missing)}")
        print("XSTATE FAIL (could not run)")
        return 1

    # Compile with Icarus, which keeps X and Z
    binary = os.path.join(args.out, "xstate.vvp")
    say(f"compiling {len(sources)} RTL files from {args.rtl}/ with Icarus")
    compiled = subprocess.run(["iverilog", "-g2005", "-o", binary, "-s", "xstate_tb",
                               os.path.join(HERE, "xstate_tb.v")] + sources + models,
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        say("error: compilation failed")
        print("XSTATE FAIL (could not run)")
        return 1

    # Run, relaying the bench's own lines
    say("simulating")
    verdict = None
    with open(os.path.join(args.out, "xstate.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("XSTATE "):
                verdict = line.strip()
            else:
                say(line.rstrip())
        process.wait()
    if verdict is None or process.returncode != 0:
        verdict = "XSTATE FAIL (no verdict from the bench)"
    print(f"{verdict} ({time.time() - STARTED:.0f} s)")
    return 0 if verdict.startswith("XSTATE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
