#!/usr/bin/env python3
"""Damaged copies of hand-off views, one planted fault each"""

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group without its closing brace")


def drop_lef_pin(text, pin):
    found = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not found:
        raise ValueError(f"no LEF pin {pin}")
    return text[:found.start()] + text[found.end():], f"LEF without the pin {pin}"


def lib_pin(text, pin):
    """Start and end of the group of a Liberty pin."""
    found = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M)
    if not found:
        raise ValueError(f"no Liberty pin {pin}")
    return found.start(), group_end(text, found.start())


def drop_lib_pin(text, pin):
    start, end = lib_pin(text, pin)
    return text[:start] + text[end:], f"Liberty without the pin {pin}"


def untime_lib_pin(text, pin, taker=None):
    """The pin's timing groups removed, and given to the taker's pin if one is named."""
    start, end = lib_pin(text, pin)
    group = text[start:end]
    arcs = []
    while True:
        found = re.search(r"^[ \t]*timing\s*\(\s*\)\s*\{", group, re.M)
        if not found:
            break
        arc_end = group_end(group, found.start())
        if group[arc_end:arc_end + 1] == "\n":
            arc_end += 1
        arcs.append(group[found.start():arc_end])
        group = group[:found.start()] + group[arc_end:]
    if not arcs:
        raise ValueError(f"Liberty pin {pin} has no timing group")
    text = text[:start] + group + text[end:]
    planted = f"Liberty pin {pin} without its {len(arcs)} timing groups"
    if taker:
        start, end = lib_pin(text, taker)
        closing = text.rindex("}", start, end)
        line_start = text.rindex("\n", start, closing) + 1
        text = text[:line_start] + "".join(arcs) + text[line_start:]
        planted += f", which go to {taker}"
    return text, planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("fault", choices=["drop-lef-pin", "drop-lib-pin", "untime-lib-pin", "cut", "replace"])
    parser.add_argument("words", nargs="*", help="the pin (and for untime-lib-pin the pin that takes its timing groups); or the old and new text, replaced once")
    options = parser.parse_args()

    if options.fault == "cut":
        data = open(options.source, "rb").read()
        open(options.copy, "wb").write(data[:len(data) // 2])
        print(f"planted: {options.copy} cut to {len(data) // 2} of {len(data)} bytes")
        return

    text = open(options.source).read()
    try:
        if options.fault == "drop-lef-pin":
            text, planted = drop_lef_pin(text, *options.words)
        elif options.fault == "drop-lib-pin":
            text, planted = drop_lib_pin(text, *options.words)
        elif options.fault == "untime-lib-pin":
            text, planted = untime_lib_pin(text, *options.words)
        else:
            old, new = options.words
            if old not in text:
                raise ValueError(f"no '{old}' in {options.source}")
            text, planted = text.replace(old, new, 1), f"'{old}' spelt '{new}'"
    except (TypeError, ValueError) as error:
        sys.exit(f"damage.py {options.fault}: {error}")
    open(options.copy, "w").write(text)
    print(f"planted: {planted} in {options.copy}")


if __name__ == "__main__":
    main()
