#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="name the spare flops that a metal-only change takes after the registers that they implement")
    parser.add_argument("netlist")
    parser.add_argument("registers", help="lines of spare instance and register, as the change's stage writes them")
    parser.add_argument("golden", help="the synthesised netlist of the changed RTL, which names the registers")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    golden = open(args.golden).read()
    pairs = [line.split() for line in open(args.registers) if line.strip()]
    for spare, register in pairs:
        names = sorted(set(re.findall(r"\\(" + re.escape(register) + r"\$\S+)\s", golden)))
        if len(names) != 1:
            sys.exit(f"name_registers: {register} is {len(names)} instances of the golden netlist, {names[:3]}")
        pattern = re.compile(r"(\s)" + re.escape(spare) + r"(\s*\()")
        netlist, count = pattern.subn(lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), netlist)
        if count != 1:
            sys.exit(f"name_registers: {spare} is {count} instances of {args.netlist}")
        print(f"name_registers: {spare} named {names[0]}")
    with open(args.output, "w") as stream:
        stream.write(netlist)


if __name__ == "__main__":
    main()
