#!/usr/bin/env python3
"""Whether a CI step under a row of the pending list failed as the row says"""

import argparse
import re
import sys


def judge(status, lines, text):
    """(ok, why) for a step's exit status and log, where text starts every FAIL line the row allows."""
    if status == 0:
        return False, "passed, and nothing fails under its pending row: remove the row"
    failures = [line for line in lines if line.startswith("FAIL ")]
    if not failures:
        return False, f"failed (exit {status}) without a FAIL line"
    others = [line for line in failures if not line.startswith("FAIL " + text)]
    if others:
        return False, f"failed on a line that its pending row does not list: {others[0]}"

    # The check's last count must name every FAIL line, or it stopped early.
    counts = [int(match.group(1)) for match in (re.search(r"(?:^|, )(\d+) failed$", line) for line in lines) if match]
    if not counts:
        return False, "did not reach its end (no count of failed rules)"
    if counts[-1] != len(failures):
        return False, f"counted {counts[-1]} failed rules but printed {len(failures)} FAIL lines"
    return True, f"failed as its pending row lists: {failures[0][5:]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--text", required=True, help="start of the FAIL lines that the row allows")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--log", required=True)
    options = parser.parse_args()

    try:
        lines = [line.rstrip("\n") for line in open(options.log, errors="replace")]
    except OSError as error:
        print(f"CI step {options.step}: no log to read: {error}")
        sys.exit(1)
    ok, why = judge(options.status, lines, options.text)
    print(f"CI step {options.step} {why} (pending row {options.key})")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
