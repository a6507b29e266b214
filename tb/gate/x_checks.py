#!/usr/bin/env python3
"""Unknown-value checks of a level's control outputs, from its list, for the gate testbench."""

import argparse
import re
import sys

BACKSLASH = "\\"


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) < 4:
                sys.exit(f"{path}:{number}: needs a clock, a signal, a qualifier and a reason")
            entries.append((number, *fields))
    return entries


def reference(scope, name):
    if scope is None:
        return f"dut.{name}"
    separator = " ." if scope.startswith("\\") else "."
    return f"dut.{scope}{separator}{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--controls", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    instances = {}
    with open(args.netlist) as handle:
        text = handle.read()
    body = text[text.index(f"module {args.top}"):]
    body = body[:body.index("endmodule")]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        instances.setdefault(match.group(1), []).append(match.group(2))

    checks = []
    for number, clock, signal, qualifier, reason in read_list(args.controls):
        if signal.startswith("@"):
            master, pin = signal[1:].split(".", 1)
            scopes = sorted(instances.get(master, []), key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])
            if not scopes:
                sys.exit(f"{args.controls}:{number}: no instance of {master} in {args.netlist}")
        else:
            pin, scopes = signal, [None]
        for scope in scopes:
            label = f"{scope.lstrip(BACKSLASH)}.{pin}" if scope else pin
            condition = "" if qualifier == "-" else f"{reference(scope, qualifier)} !== 1'b0 && "
            checks.append((clock, label, f"{condition}$isunknown({reference(scope, pin)})", reference(scope, pin)))

    lines = [
        f"localparam int X_SIGNALS = {len(checks)};",
        "string x_name [X_SIGNALS] = '{" + ", ".join(f'"{c[1]}"' for c in checks) + "};",
        "int x_count [X_SIGNALS];",
        "time x_first [X_SIGNALS];",
        "string x_value [X_SIGNALS];",
        "bit x_checking;",
        "",
        "function automatic void x_seen(int index, string value);",
        "  if (x_count[index] == 0) begin",
        "    x_first[index] = $time;",
        "    x_value[index] = value;",
        "  end",
        "  x_count[index]++;",
        "endfunction",
        "",
    ]
    for clock in sorted({c[0] for c in checks}):
        lines.append(f"always @(negedge {clock}) if (x_checking) begin")
        for index, check in enumerate(checks):
            if check[0] == clock:
                lines.append(f"  if ({check[2]}) x_seen({index}, $sformatf(\"%b\", {check[3]}));")
        lines += ["end", ""]
    lines += [
        "function automatic int x_report();",
        "  int failures = 0;",
        "  for (int index = 0; index < X_SIGNALS; index++) begin",
        "    if (x_count[index] > 0) begin",
        "      failures++;",
        "      $display(\"unknown %s: %0d samples, first at %0d ps as %s\", x_name[index], x_count[index], x_first[index], x_value[index]);",
        "    end",
        "  end",
        "  return failures;",
        "endfunction",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{len(checks)} control outputs checked from {args.controls}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
