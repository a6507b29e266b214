#!/usr/bin/env python3
"""Testbench shell for a gate netlist: every port as a variable, the netlist as dut, and a test body."""

import argparse
import os
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--body", required=True)
    parser.add_argument("--insert", action="append", default=[], help="generated declarations ahead of the body")
    parser.add_argument("--out", required=True)
    parser.add_argument("--follow", action="append", default=[], metavar="PORT=SOURCE",
                        help="an input that copies another, such as a clock muxed above this level")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    # only the header is needed, so the body of the module is skipped
    header_end = text.index(";", text.index(f"module {args.top}"))
    declarations_end = text.find("\n wire ", header_end)
    head = text[:declarations_end if declarations_end > 0 else len(text)]
    module = netlist.parse(head + "\nendmodule\n")[args.top]

    lines = ["`timescale 1ps/10fs", "", "module gate_tb;"]
    inputs = []
    for port in module.ports:
        span = module.width.get(port)
        kind = "logic" if module.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {'[%d:%d] ' % span if span else ''}{port};")
        if module.direction[port] == "input":
            inputs.append(port)
    lines += ["", f"  {args.top} dut (.*);", "", "  task automatic idle_inputs();"]
    lines += [f"    {port} = '0;" for port in inputs]
    lines += ["  endtask", ""]
    for pair in args.follow:
        port, source = pair.split("=")
        lines.append(f"  always @({source}) {port} = {source};")
    # pasted rather than included, so the run needs no include path
    for path in args.insert + [args.body]:
        with open(path) as handle:
            lines += ["", f"  // {os.path.basename(path)}"] + ["  " + line if line else "" for line in handle.read().splitlines()]
    lines += ["", "endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
