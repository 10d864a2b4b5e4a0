#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in to scan_out."""

import argparse
import collections
import gzip
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]")
BUFFER = re.compile(r"^(BUF|HB)\w*x")
INVERTER = re.compile(r"^(INV|CKINV)\w*x")
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
NET = IDENTIFIER + r"\s*(?:\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+"
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s*(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(" + NET + r")?\s*\)")
ASSIGN = re.compile(r"\bassign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, top):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            sys.exit(f"scan_chains: no module {top} in {path}")
        text = body.group(1)
        text = text[text.index(";") + 1:]

        self.parent = {}
        for match in ASSIGN.finditer(text):
            self.join(net_name(match.group(1)), net_name(match.group(2)))
        text = ASSIGN.sub(";", text)

        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(text):
            master, name, connections = match.groups()
            if master.strip() in ("input", "output", "inout", "wire"):
                continue
            name = net_name(name)
            pins = {}
            for pin in PIN.finditer(connections):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = self.find(net_name(pin.group(2)))
            self.masters[name] = master.strip()
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads[net].append((name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def scan_sinks(self, net, outputs):
        """Scan inputs and scan_out ports behind net, through buffers and inverters."""
        sinks = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                sinks.append(("port", outputs[net], parity))
            for name, pin in self.loads[net]:
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    sinks.append(("flop", name, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[name].get("Y")
                    if output is not None:
                        pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return sinks

    def buffered(self, net):
        """Nets that net drives through buffers and inverters, with their inversion."""
        reached = {}
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in reached:
                continue
            reached[net] = parity
            for name, pin in self.loads[net]:
                master = self.masters[name]
                output = self.pins[name].get("Y")
                if pin == "A" and output is not None and (BUFFER.match(master) or INVERTER.match(master)):
                    pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
        return reached


def trace(netlist, chains):
    outputs = {netlist.find(f"scan_out[{index}]"): index for index in range(chains)}
    results = []
    errors = []
    chained = set()
    for index in range(chains):
        net = netlist.find(f"scan_in[{index}]")
        parity = 0
        order = []
        while True:
            sinks = netlist.scan_sinks(net, outputs)
            if len(sinks) != 1:
                where = f"after {order[-1]}" if order else "at scan_in"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
                errors.append(f"chain {index}: {len(sinks)} scan sinks {where} ({found})")
                break
            kind, name, inverted = sinks[0]
            parity ^= inverted
            if kind == "port":
                if name != index:
                    errors.append(f"chain {index}: ends at scan_out[{name}]")
                break
            if name in chained:
                errors.append(f"chain {index}: {name} is reached twice")
                break
            chained.add(name)
            order.append(name)
            parity ^= 1
            net = netlist.pins[name].get("QN")
            if net is None:
                errors.append(f"chain {index}: {name} has no QN net")
                break
        results.append((index, len(order), parity, order))
    return results, errors, chained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tmu")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="file for the testbench: +scan_length<i> and +scan_invert<i>")
    parser.add_argument("--order", help="file with each chain's flops, scan_in first")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top)
    results, errors, chained = trace(netlist, options.chains)
    scan_flops = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, master in netlist.masters.items()
                   if re.match(r"^(DFF|DHL|DLL|ASYNC)", master)]
    unchained = [name for name in scan_flops if name not in chained]

    # shift needs scan_en, not inverted, on every scan flop and every clock gate
    enable = netlist.buffered(netlist.find("scan_en"))
    gates = [name for name, master in netlist.masters.items() if master.startswith("ICG")]
    off_enable = [name for name in scan_flops + gates if enable.get(netlist.pins[name].get("SE")) != 0]

    print(f"netlist {options.netlist}")
    print(f"{'chain':>5} {'length':>7} {'inverted':>8}")
    for index, length, parity, _ in results:
        print(f"{index:>5} {length:>7} {'yes' if parity else 'no':>8}")
    lengths = [length for _, length, _, _ in results]
    print(f"scan flops {len(scan_flops)}, chained {len(chained)}, plain flops and latches {len(plain_flops)}")
    print(f"lengths {min(lengths)} to {max(lengths)}")
    print(f"clock gates {len(gates)}, scan flops and clock gates off scan_en {len(off_enable)}")

    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as {', '.join(sorted(unchained)[:5])}")
    if off_enable:
        errors.append(f"{len(off_enable)} scan flops or clock gates with SE not on scan_en, "
                      f"such as {', '.join(sorted(off_enable)[:5])}")
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths differ by {max(lengths) - min(lengths)}, more than one")
    if min(lengths) == 0:
        errors.append("a chain holds no flop")

    if options.plusargs:
        with open(options.plusargs, "w") as stream:
            for index, length, parity, _ in results:
                stream.write(f"+scan_length{index}={length} +scan_invert{index}={parity}\n")
    if options.order:
        with open(options.order, "w") as stream:
            for index, _, _, order in results:
                stream.write(f"chain {index}: {' '.join(order)}\n")

    for error in errors:
        print(f"ERROR: {error}")
    if errors:
        print("SCAN CHAINS FAIL")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
