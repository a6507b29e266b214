"""Verdict of an equivalence job from its report: equivalent, or different at exactly the registers named."""

import json
import re
import sys


def register(point):
    """u_trigger_seq.mark$_SDFF_PP0_:data -> u_trigger_seq.mark"""
    name = point.split(":")[0].lstrip("\\")
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def fail(message):
    print(f"EQUIVALENCE FAIL: {message}")
    sys.exit(1)


report_file, exit_code, *expected = sys.argv[1:]
try:
    with open(report_file) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    fail(f"no report ({error})")

verdict = report.get("verdict")
if not expected:
    if exit_code == "0" and verdict == "EQUIVALENT":
        print("EQUIVALENCE PASS: equivalent")
        sys.exit(0)
    fail(f"{verdict} (exit {exit_code}), expected equivalent: {report.get('why', '')}")

if exit_code != "1" or verdict != "NOT-EQUIVALENT":
    fail(f"{verdict} (exit {exit_code}), expected a difference at {', '.join(expected)}")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing", [])
left = [key for key in ("undecided", "open", "unmatched") if diagnosis.get(key)]
if left or diagnosis.get("failing_found") != len(failing):
    fail(f"the diagnosis leaves points undecided ({', '.join(left) or 'failing list cut'})")
found = sorted({register(point.get("candidate") or point["golden"]) for point in failing})
if found != sorted(expected):
    fail(f"different at {', '.join(found)}, expected exactly {', '.join(sorted(expected))}")
print(f"EQUIVALENCE PASS: different at exactly {', '.join(found)}")
