#!/usr/bin/env python3
"""Copy of a Verilator coverage file in which the named RTL units were never reached"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("units", nargs="+", help="file names under rtl/, without .sv")
    options = parser.parse_args()

    unit = re.compile(r"\x01f\x02rtl/(%s)\.sv\x01" % "|".join(re.escape(name) for name in options.units))
    cut = 0
    with open(options.source, encoding="latin-1") as source, open(options.target, "w", encoding="latin-1") as target:
        for line in source:
            if line.startswith("C '") and unit.search(line):
                line, count = re.subn(r" \d+\n$", " 0\n", line)
                cut += count
            target.write(line)
    if cut == 0:
        print("no point of %s in %s" % (", ".join(options.units), options.source))
        sys.exit(1)
    print("%d points of %s set to 0 in %s" % (cut, ", ".join(options.units), options.target))


if __name__ == "__main__":
    main()
