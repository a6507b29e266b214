#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from each scan_out back to its scan_in."""

import argparse
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINVDC)")
AND_GATE = re.compile(r"^AND2")
SCAN_FLOP = re.compile(r"^SDF")


class Broken(Exception):
    pass


class Tracer:
    def __init__(self, modules, pin_direction):
        self.modules = modules
        self.connectivity = {name: netlist.Connectivity(module, pin_direction) for name, module in modules.items()}
        self.visits = {}

    def walk_back(self, module_name, net, path, chain):
        """Walk from a net back to the module's scan_in port; give (scan_in bit, flops, inverters)."""
        graph = self.connectivity[module_name]
        flops = inverters = 0
        seen = set()
        while True:
            key = graph.find(net)
            if key in seen:
                raise Broken(f"the chain loops at net {net} in {path or module_name}")
            seen.add(key)
            driver = graph.driver.get(key)
            if driver is None:
                raise Broken(f"net {net} in {path or module_name} has no driver")
            instance, pin = driver
            if instance == "port":
                if not pin.startswith("scan_in["):
                    raise Broken(f"the chain starts at port {pin} of {path or module_name}")
                return pin, flops, inverters
            master = instance.master
            where = f"{path}.{instance.name}" if path else instance.name
            if SCAN_FLOP.match(master):
                if pin != "QN":
                    raise Broken(f"the chain leaves scan flop {where} at {pin}")
                if instance.pins.get("SE") is None:
                    raise Broken(f"scan flop {where} has no scan enable")
                previous = self.visits.setdefault((path, instance.name), chain)
                if previous != chain:
                    raise Broken(f"scan flop {where} is also on chain {previous}")
                flops += 1
                net = instance.pins.get("SI")
            elif BUFFER.match(master) or INVERTER.match(master):
                inverters += 1 if INVERTER.match(master) else 0
                net = instance.pins.get("A")
            elif AND_GATE.match(master) and self.from_port(graph, instance.pins.get("B"), "test_mode"):
                # the top's scan ports are gated by test_mode, which shift holds high
                net = instance.pins.get("A")
            elif master in self.modules:
                index = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if index is None:
                    raise Broken(f"the chain leaves {where} at {pin}")
                start, inner_flops, inner_inverters = self.walk_back(master, pin, where, chain)
                if start != f"scan_in[{index.group(1)}]":
                    raise Broken(f"{where}.{pin} comes from its {start}")
                flops += inner_flops
                inverters += inner_inverters
                net = instance.pins.get(start)
            else:
                raise Broken(f"the chain passes {master} {where} at {pin}")
            if net is None or net.startswith("1'b"):
                raise Broken(f"the chain stops at {where}, whose input is {net or 'open'}")

    @staticmethod
    def from_port(graph, net, port):
        """Whether a net is driven by the port, through buffers alone."""
        while net is not None:
            driver = graph.driver.get(graph.find(net))
            if driver is None:
                return False
            instance, pin = driver
            if instance == "port":
                return pin == port
            if not BUFFER.match(instance.master):
                return False
            net = instance.pins.get("A")
        return False

    def flops_of(self, module_name, path=""):
        found = []
        for instance in self.modules[module_name].instances.values():
            if SCAN_FLOP.match(instance.master):
                found.append((path, instance.name))
            elif instance.master in self.modules:
                found.extend(self.flops_of(instance.master, f"{path}.{instance.name}" if path else instance.name))
        return found


def chain_count(module):
    span = module.width.get("scan_out")
    return 0 if span is None else abs(span[0] - span[1]) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("FILE", "MODULE"))
    parser.add_argument("--svh", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules, pin_direction = netlist.load_level(args.netlists, args.macro)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlists)}")
    tracer = Tracer(modules, pin_direction)
    chains = chain_count(modules[args.top])

    results = []
    for chain in range(chains):
        try:
            start, flops, inverters = tracer.walk_back(args.top, f"scan_out[{chain}]", "", chain)
            if start != f"scan_in[{chain}]":
                raise Broken(f"scan_out[{chain}] comes from {start}")
            if flops == 0:
                raise Broken("no scan flop on the chain")
            results.append((chain, flops, (flops + inverters) % 2, ""))
        except Broken as reason:
            results.append((chain, 0, 0, str(reason)))

    orphans = [f"{path}.{name}" if path else name for path, name in tracer.flops_of(args.top)
               if (path, name) not in tracer.visits]

    with open(args.svh, "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(r[1]) for r in results) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(r[2]) for r in results) + "};\n")
        longest = max([r[1] for r in results] + [1])
        handle.write(f"localparam int LONGEST_CHAIN = {longest};\n")

    with open(args.report, "w") as handle:
        for chain, flops, inverts, reason in results:
            if reason:
                handle.write(f"chain {chain:2d} BROKEN {reason}\n")
            else:
                handle.write(f"chain {chain:2d} length {flops} {'inverting' if inverts else 'non-inverting'}\n")
        for orphan in orphans[:5]:
            handle.write(f"scan flop {orphan} is on no chain\n")
        if len(orphans) > 5:
            handle.write(f"and {len(orphans) - 5} more scan flops on no chain\n")
        total = sum(r[1] for r in results)
        handle.write(f"{chains} chains, {total} scan flops traced, {len(orphans)} on no chain\n")

    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    broken = [r for r in results if r[3]]
    return 1 if broken or orphans or chains == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
