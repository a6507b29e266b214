"""Line and branch coverage of rtl/ from a Verilator coverage file, against the bar"""

import argparse
import collections
import os
import re
import sys

ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
BLOCKS = {"block"}


class CheckError(Exception):
    pass


def read_points(path):
    if not os.path.isfile(path):
        raise CheckError("no coverage file %s" % path)
    points = []
    with open(path, encoding="latin-1") as data:
        header = data.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise CheckError("%s is not a Verilator coverage file" % path)
        for number, text in enumerate(data, 2):
            text = text.rstrip("\n")
            if not text:
                continue
            match = re.fullmatch(r"C '(.*)' (\d+)", text)
            if not match:
                raise CheckError("%s line %d not understood" % (path, number))
            fields = {}
            for field in match.group(1).split("\x01"):
                if field:
                    key, _, value = field.partition("\x02")
                    fields[key] = value
            if "f" not in fields or "l" not in fields or "o" not in fields:
                raise CheckError("%s line %d lacks a file, line or kind" % (path, number))
            points.append(
                {
                    "file": fields["f"],
                    "line": int(fields["l"]),
                    "kind": fields["o"],
                    "column": fields.get("n", ""),
                    "span": fields.get("S", fields["l"]),
                    "count": int(match.group(2)),
                }
            )
    return points


def span_lines(span):
    lines = set()
    for part in span.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def in_scope(name, rtl_dir):
    folder, base = os.path.split(os.path.normpath(name))
    return folder == os.path.normpath(rtl_dir) and base.endswith(".sv")


def read_exclusions(path, rtl_dir):
    """Each entry is FILE:LINE[-LAST] KIND, the source text expected on LINE, and the reason, split by
    '|'. KIND * takes every point that starts in the range."""
    entries = []
    with open(path) as listing:
        for number, text in enumerate(listing, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            parts = [part.strip() for part in text.split("|")]
            match = re.fullmatch(r"(\S+):(\d+)(?:-(\d+))?\s+(\S+)", parts[0])
            if len(parts) != 3 or not match or not parts[1] or not parts[2]:
                raise CheckError("%s line %d: expected 'FILE:LINE KIND | source text | reason'" % (path, number))
            name, line, kind = match.group(1), int(match.group(2)), match.group(4)
            last = int(match.group(3) or line)
            if kind not in ARMS | BLOCKS | {"*"}:
                raise CheckError("%s line %d: unknown kind %s" % (path, number, kind))
            source = os.path.join(rtl_dir, name)
            with open(source) as rtl:
                lines = rtl.read().splitlines()
            if line > len(lines) or parts[1] not in lines[line - 1]:
                raise CheckError("%s line %d: %s line %d no longer reads '%s'" % (path, number, source, line, parts[1]))
            entries.append(
                {"file": source, "first": line, "last": last, "kind": kind, "reason": parts[2], "where": number, "used": 0}
            )
    return entries


def apply_exclusions(points, entries):
    kept = []
    for point in points:
        entry = next(
            (
                e
                for e in entries
                if e["file"] == point["file"]
                and e["first"] <= point["line"] <= e["last"]
                and e["kind"] in ("*", point["kind"])
            ),
            None,
        )
        if entry is None:
            kept.append(point)
            continue
        entry["used"] += 1
        if point["count"] > 0:
            raise CheckError(
                "%s:%d %s is excluded but ran %d times"
                % (point["file"], point["line"], point["kind"], point["count"])
            )
    for entry in entries:
        if not entry["used"]:
            raise CheckError(
                "exclusion %s:%d %s (entry %d) names no coverage point"
                % (entry["file"], entry["first"], entry["kind"], entry["where"])
            )
    return kept


def figures(points):
    """Per file, the count of every line and of every branch arm"""
    modules = collections.defaultdict(lambda: {"lines": {}, "arms": {}})
    for point in points:
        if point["kind"] not in ARMS | BLOCKS:
            raise CheckError("unknown coverage point kind %s at %s:%d" % (point["kind"], point["file"], point["line"]))
        module = modules[point["file"]]
        for line in span_lines(point["span"]):
            module["lines"][line] = max(module["lines"].get(line, 0), point["count"])
        if point["kind"] in ARMS:
            arm = (point["line"], point["column"], point["kind"], point["span"])
            module["arms"][arm] = module["arms"].get(arm, 0) + point["count"]
    return modules


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--exclusions")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--list", help="write the missed lines and arms to this file")
    args = parser.parse_args()

    points = [p for p in read_points(args.coverage) if in_scope(p["file"], args.rtl)]
    if not points:
        raise CheckError("%s holds no points of %s/" % (args.coverage, args.rtl))
    excluded = 0
    if args.exclusions:
        entries = read_exclusions(args.exclusions, args.rtl)
        before = len(points)
        points = apply_exclusions(points, entries)
        excluded = before - len(points)
    modules = figures(points)

    # per module, then the total
    rows = []
    line_hit = line_total = arm_hit = arm_total = 0
    for name in sorted(modules):
        lines = modules[name]["lines"]
        arms = modules[name]["arms"]
        hit = sum(1 for count in lines.values() if count > 0)
        taken = sum(1 for count in arms.values() if count > 0)
        rows.append((os.path.basename(name)[:-3], hit, len(lines), taken, len(arms)))
        line_hit += hit
        line_total += len(lines)
        arm_hit += taken
        arm_total += len(arms)

    print("%-20s %15s %15s" % ("module", "lines", "branches"))
    for module, hit, total, taken, arms in rows:
        print("%-20s %5d/%-5d %5.1f%% %5d/%-5d %5.1f%%" % (module, hit, total, percent(hit, total), taken, arms,
                                                        percent(taken, arms)))
    line_figure = percent(line_hit, line_total)
    arm_figure = percent(arm_hit, arm_total)
    print("%-20s %5d/%-5d %5.1f%% %5d/%-5d %5.1f%%" % ("total", line_hit, line_total, line_figure, arm_hit,
                                                    arm_total, arm_figure))
    print("%d points excluded" % excluded)

    if args.list:
        with open(args.list, "w") as listing:
            for name in sorted(modules):
                for line, count in sorted(modules[name]["lines"].items()):
                    if count == 0:
                        listing.write("%s:%d line\n" % (name, line))
                for (line, _, kind, span), count in sorted(modules[name]["arms"].items()):
                    if count == 0:
                        listing.write("%s:%d %s (lines %s)\n" % (name, line, kind, span))

    failed = []
    if line_figure < args.bar:
        failed.append("lines %.1f%%" % line_figure)
    if arm_figure < args.bar:
        failed.append("branches %.1f%%" % arm_figure)
    if failed:
        print("COVERAGE FAIL: %s below %.0f%%" % (" and ".join(failed), args.bar))
        return 1
    print("COVERAGE PASS: lines %.1f%%, branches %.1f%%, bar %.0f%%" % (line_figure, arm_figure, args.bar))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("COVERAGE ERROR: %s" % error)
        sys.exit(2)
