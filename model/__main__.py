"""python3 -m model selftest | generate [--out DIR] [--fault NAME] [RUN ...] | check"""

import argparse
import filecmp
import os
import sys
import tempfile

from . import cases
from . import casefiles
from . import selftest


def generate(out, names):
    built = []
    for run in cases.RUNS:
        sc = run()
        if names and sc.name not in names:
            continue
        casefiles.write_case(sc, out)
        built.append(sc)
        print(
            "%-11s %5d slots %4d records %2d triggers %3d commands"
            % (sc.name, len(sc.tx.slots[0]), len(sc.analyzer.records), len(sc.analyzer.triggers), len(sc.script))
        )
    return built


def generate_fault(out, name):
    run, fault = cases.FAULTS[name]
    sc = run()
    fault(sc)
    casefiles.write_case(sc, out)
    print("%-11s written to %s with fault %s; the bench must fail it" % (sc.name, out, name))


def check(out):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, [])
        stale = []
        for run in sorted(os.listdir(scratch)):
            fresh = os.path.join(scratch, run)
            for name in sorted(os.listdir(fresh)):
                committed = os.path.join(out, run, name)
                if not os.path.exists(committed) or not filecmp.cmp(os.path.join(fresh, name), committed, shallow=False):
                    stale.append(os.path.join(run, name))
    if stale:
        print("stale or missing case files: %s" % ", ".join(stale))
        return 1
    print("case files up to date")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    sub = parser.add_subparsers(dest="command", required=True)
    test = sub.add_parser("selftest", help="check the model against independent forms and known answers")
    test.add_argument("--fault", choices=sorted(selftest.FAULTS), help="feed one check a deliberately wrong input")
    gen = sub.add_parser("generate", help="write the testbench cases")
    gen.add_argument("--out", default="tests/cases")
    gen.add_argument("--fault", choices=sorted(cases.FAULTS), help="write one run with a planted fault instead")
    gen.add_argument("runs", nargs="*")
    chk = sub.add_parser("check", help="regenerate into a scratch folder and compare with the committed cases")
    chk.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    if args.command == "selftest":
        return selftest.run(args.fault)
    if args.command == "generate":
        if args.fault:
            if args.out == "tests/cases":
                parser.error("a case with a fault never goes into tests/cases")
            generate_fault(args.out, args.fault)
        else:
            generate(args.out, args.runs)
        return 0
    return check(args.out)


sys.exit(main())
