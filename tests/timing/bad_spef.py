#!/usr/bin/env python3
"""Bad parasitics for the timing checks, made from a good SPEF."""

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if not line.strip():
                continue
            if not re.match(r"^\*\d+\s", line):
                break
            index, name = line.split(None, 1)
            names[index] = unescape(name.strip())
    return names


def resolve(token, names):
    """*12:CLK or *12 or a plain name, with the name map applied."""
    if ":" in token:
        instance, pin = token.rsplit(":", 1)
        return names.get(instance, unescape(instance)) + ":" + pin
    return names.get(token, unescape(token))


def scale_value(fields, factor):
    fields[-1] = "%g" % (float(fields[-1]) * factor)
    return " ".join(fields)


def load(good, bad, pattern, factor):
    lines = open(good).read().split("\n")
    names = read_name_map(lines)
    matcher = re.compile(pattern)

    # nets first, then the values of those nets
    nets = []
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif line.startswith("*END") and start is not None:
            nets.append((start, number))
            start = None

    loaded = 0
    for start, end in nets:
        touched = False
        section = None
        for line in lines[start + 1:end]:
            fields = line.split()
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES"):
                section = "values"
            elif section == "conn" and fields and fields[0] in ("*I", "*P"):
                if matcher.search(resolve(fields[1], names)):
                    touched = True
        if not touched:
            continue
        loaded += 1
        header = lines[start].split()
        lines[start] = scale_value(header, factor)
        section = None
        for number in range(start + 1, end):
            line = lines[number]
            if line.startswith("*CAP") or line.startswith("*RES"):
                section = "values"
                continue
            if line.startswith("*"):
                section = None
                continue
            if section == "values" and line.strip():
                lines[number] = scale_value(line.split(), factor)

    if not loaded:
        sys.exit("no net of %s touches %s" % (good, pattern))
    open(bad, "w").write("\n".join(lines))
    print("%s: %d nets touching %s loaded %gx" % (bad, loaded, pattern, factor))


def cut(good, bad):
    lines = open(good).read().split("\n")
    first_net = next(number for number, line in enumerate(lines) if line.startswith("*D_NET"))
    middle = first_net + (len(lines) - first_net) // 2
    while not lines[middle].startswith("*CAP"):
        middle += 1
    open(bad, "w").write("\n".join(lines[: middle + 2]))
    print("%s: %d of %d lines" % (bad, middle + 2, len(lines)))


USAGE = """usage:
  bad_spef.py load GOOD BAD PATTERN FACTOR
      multiplies R and C of every net that touches a pin or port matching
      PATTERN (INSTANCE:PIN or the port name, without SPEF escapes)
  bad_spef.py cut GOOD BAD
      keeps the first half of the file, ending inside a net"""

if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "load":
        load(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5]))
    elif len(sys.argv) == 4 and sys.argv[1] == "cut":
        cut(sys.argv[2], sys.argv[3])
    else:
        sys.exit(USAGE)
