#!/usr/bin/env python3
"""One gate-level check of a level's netlists: scan shift or unknown values after reset."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
VERDICT = re.compile(r"^GATE (SCAN|XCHECK) (PASS|FAIL)")


def python(script, *arguments, log=None):
    command = [sys.executable, os.path.join(HERE, script), *arguments]
    with open(log, "w") if log else open(os.devnull, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def simulation_copy(paths, directory):
    """The netlists as simulated: cells of every Vt under their RVT names, which the kit's models carry."""
    copies = []
    for index, path in enumerate(paths):
        copy = os.path.join(directory, f"sim_{index}_{os.path.basename(path)}")
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                target.write(re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL) ", r"\1_ASAP7_75t_R ", line))
        copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "x"])
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, to which the files are added")
    parser.add_argument("--cells", required=True, help="cell model files")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("FILE", "MODULE"))
    parser.add_argument("--follow", action="append", default=[])
    parser.add_argument("--controls")
    parser.add_argument("--body")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then those of its blocks")
    args = parser.parse_args()

    os.makedirs(args.dir, exist_ok=True)
    summary = os.path.join(args.dir, "summary.txt")
    lines = []

    def finish(verdict):
        lines.append(verdict)
        with open(summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if " PASS" in verdict.split(":")[0] else 1

    name = "SCAN" if args.check == "scan" else "XCHECK"
    for path in args.netlists:
        if not os.path.isfile(path):
            return finish(f"GATE {name} FAIL: no netlist {path}")
    lines.append(f"netlists: {' '.join(args.netlists)}")

    harness = os.path.join(args.dir, "harness.sv")
    macro_options = [item for pair in args.macro for item in ("--macro", *pair)]
    # blocks first, so that the level's instances of them find their pin widths
    ordered = args.netlists[1:] + args.netlists[:1]
    structure_ok = True
    if args.check == "scan":
        chains_file = os.path.join(args.dir, "chains.svh")
        trace = python("scan_chains.py", "--top", args.top, "--svh", chains_file,
                       "--report", os.path.join(args.dir, "chains.txt"), *macro_options, *ordered,
                       log=os.path.join(args.dir, "trace.log"))
        if not os.path.isfile(chains_file):
            return finish("GATE SCAN FAIL: the chain trace did not run, see trace.log")
        with open(os.path.join(args.dir, "chains.txt")) as handle:
            lines += ["trace: " + line.rstrip() for line in handle]
        structure_ok = trace == 0
        inserts = [chains_file]
        body = os.path.join(HERE, "scan_shift.svh")
    else:
        checks_file = os.path.join(args.dir, "x_checks.svh")
        if python("x_checks.py", "--top", args.top, "--controls", args.controls, "--out", checks_file,
                  args.netlists[0], log=os.path.join(args.dir, "x_checks.log")) != 0:
            return finish("GATE XCHECK FAIL: the checks could not be generated, see x_checks.log")
        inserts = [checks_file]
        body = args.body
    harness_options = ["--top", args.top, "--body", body, "--out", harness]
    harness_options += [item for path in inserts for item in ("--insert", path)]
    harness_options += [item for pair in args.follow for item in ("--follow", pair)]
    if python("harness.py", *harness_options, args.netlists[0], log=os.path.join(args.dir, "harness.log")) != 0:
        return finish(f"GATE {name} FAIL: no testbench shell, see harness.log")

    files = [harness, *simulation_copy(args.netlists, args.dir), *[pair[0] for pair in args.macro], *args.cells.split()]
    log = os.path.join(args.dir, "sim.log")
    start = time.time()
    # The simulator runs in a session of its own, so a time-out ends its helpers too.
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(args.sim) + files, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return finish(f"GATE {name} FAIL: the simulation ran out of its {args.timeout} s, see sim.log")
    seconds = time.time() - start

    with open(log) as handle:
        output = handle.read().splitlines()
    verdicts = [line for line in output if VERDICT.match(line)]
    lines += [line for line in output if line.startswith(("chain ", "unknown ", "traffic", "register", "the "))]
    lines.append(f"simulation: {seconds:.1f} s, exit {status}")
    if status != 0 or not verdicts:
        return finish(f"GATE {name} FAIL: the simulation ended without a verdict (exit {status}), see sim.log")
    if not structure_ok and "PASS" in verdicts[-1]:
        return finish(f"GATE {name} FAIL: the chains shift but the trace found faults, see chains.txt")
    if not structure_ok:
        return finish(verdicts[-1] + ", and the trace found faults")
    return finish(verdicts[-1])


if __name__ == "__main__":
    sys.exit(main())
