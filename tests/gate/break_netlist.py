#!/usr/bin/env python3
"""Bad inputs for the gate-level checks: a copy of a good netlist with one planted fault."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tb", "gate"))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
FLOP = re.compile(r"^(SDF|DFF)")
SIMPLE_GATE = re.compile(r"^(AND|OR|NAND|NOR)\d")


def chain_flops(graph, chain):
    """Scan flops of one chain, from scan_out back to scan_in, within one module."""
    flops = []
    net = f"scan_out[{chain}]"
    while True:
        driver = graph.driver.get(graph.find(net))
        if driver is None or driver[0] == "port":
            return list(reversed(flops))
        instance, _ = driver
        if instance.master.startswith("SDF"):
            flops.append(instance)
            net = instance.pins["SI"]
        elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
            net = instance.pins["A"]
        else:
            sys.exit(f"chain {chain} leaves the module at {instance.name}; break a chain of this netlist's own")


def rewire(statement, instance, pin, net):
    changed, count = re.subn(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({net})", statement, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{instance.name} has no pin {pin}")
    return changed


def statement_of(text, instance):
    return text[instance.start:instance.end]


def reset_nets(module, graph, sources):
    """Nets that carry a reset, with the value each has while the reset is inactive."""
    inactive = {}
    pending = []
    for source in sources:
        name, value = source.rsplit("=", 1)
        if name in module.direction:
            pending.append((graph.find(name), int(value)))
            continue
        instance_glob, pin = name.rsplit("/", 1)
        matches = [i for i in module.instances.values() if fnmatch.fnmatchcase(i.name.lstrip("\\"), instance_glob)]
        if not matches:
            sys.exit(f"no instance matches {instance_glob}")
        pending += [(graph.find(i.pins[pin]), int(value)) for i in matches]
    while pending:
        net, value = pending.pop()
        if net in inactive:
            continue
        inactive[net] = value
        for instance, pin in graph.loads.get(net, []):
            if instance == "port" or "Y" not in instance.pins:
                continue
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                pending.append((graph.find(instance.pins["Y"]), value ^ (1 if INVERTER.match(instance.master) else 0)))
                continue
            # a simple gate of resets only, such as the OR of a reset and its synchronized copy
            function = SIMPLE_GATE.match(instance.master)
            inputs = [graph.find(n) for p, n in instance.pins.items() if p != "Y"]
            if function and all(n in inactive for n in inputs):
                values = [inactive[n] for n in inputs]
                result = {"AND": all(values), "OR": any(values), "NAND": not all(values), "NOR": not any(values)}
                pending.append((graph.find(instance.pins["Y"]), int(result[function.group(1)])))
    return inactive


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["scan-loop", "scan-enable", "reset"],
                        help="scan-loop: the middle flop of a chain takes its own output as scan input; "
                             "scan-enable: its scan enable is tied low; "
                             "reset: the flop behind an output loses its reset in the gates of its D input")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int)
    parser.add_argument("--output", help="output port bit whose flop loses its reset")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT=V or INSTANCE/PIN=V",
                        help="a reset source and its value while inactive")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    modules = netlist.parse(text)
    module = modules[args.top]
    cells = netlist.cell_pins()

    def pin_direction(master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        if master in modules:
            return modules[master].direction.get(base)
        return cells.get(netlist.rvt_name(master), {}).get(base, "input")

    graph = netlist.Connectivity(module, pin_direction)
    edits = []

    if args.fault in ("scan-loop", "scan-enable"):
        flops = chain_flops(graph, args.chain)
        victim = flops[len(flops) // 2]
        if args.fault == "scan-loop":
            edits.append((victim, rewire(statement_of(text, victim), victim, "SI", victim.pins["QN"])))
            note = f"chain {args.chain}: scan input of {victim.name} (flop {len(flops) // 2 + 1} of {len(flops)}) moved to its own QN"
        else:
            edits.append((victim, rewire(statement_of(text, victim), victim, "SE", "1'b0")))
            note = f"chain {args.chain}: scan enable of {victim.name} (flop {len(flops) // 2 + 1} of {len(flops)}) tied low"
    else:
        driver = graph.driver.get(graph.find(args.output))
        while driver and driver[0] != "port" and (BUFFER.match(driver[0].master) or INVERTER.match(driver[0].master)):
            driver = graph.driver.get(graph.find(driver[0].pins["A"]))
        if not driver or driver[0] == "port" or not FLOP.match(driver[0].master):
            sys.exit(f"{args.output} is not driven by a flop through buffers")
        flop = driver[0]
        inactive = reset_nets(module, graph, args.reset)

        # walk the D cone back to other flops and ports, and tie every reset pin found on the way
        tied = {}
        frontier = [flop.pins["D"]]
        seen = set()
        for _ in range(args.depth):
            following = []
            for net in frontier:
                gate = graph.driver.get(graph.find(net))
                if gate is None or gate[0] == "port" or FLOP.match(gate[0].master) or gate[0].name in seen:
                    continue
                gate = gate[0]
                seen.add(gate.name)
                for pin, input_net in gate.pins.items():
                    if pin_direction(gate.master, pin) != "input":
                        continue
                    key = graph.find(input_net)
                    if key in inactive:
                        tied.setdefault(gate.name, (gate, []))[1].append((pin, inactive[key]))
                    else:
                        following.append(input_net)
            frontier = following
        if not tied:
            sys.exit(f"no reset pin within {args.depth} gates of the D input of {flop.name}")
        for gate, pins in tied.values():
            statement = statement_of(text, gate)
            for pin, value in pins:
                statement = rewire(statement, gate, pin, f"1'b{value}")
            edits.append((gate, statement))
        names = ", ".join(f"{gate.name}.{pin}={value}" for gate, pins in tied.values() for pin, value in pins)
        note = f"{args.output}: reset of {flop.name} tied off at {names}"

    edits.sort(key=lambda edit: edit[0].start, reverse=True)
    for instance, statement in edits:
        text = text[:instance.start] + statement + text[instance.end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
