#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)\s.*?;\s*$", text[start:end], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end())
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rewired")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    rewired = open(args.rewired).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    old = net_entries(rewired)
    new = net_entries(routed)

    missing = [name for name in names if name not in old or name not in new]
    if missing:
        sys.exit(f"splice: {len(missing)} changed nets are not in both layouts, such as {missing[:3]}")
    unrouted = [name for name in names if "ROUTED" not in routed[slice(*new[name])]
                and routed[slice(*new[name])].count("(") >= 2]
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} changed nets have no route, such as {unrouted[:3]}")

    pieces = []
    position = 0
    for name in sorted(names, key=lambda item: old[item][0]):
        begin, end = old[name]
        pieces.append(rewired[position:begin])
        pieces.append(routed[slice(*new[name])])
        position = end
    pieces.append(rewired[position:])
    with open(args.output, "w") as stream:
        stream.write("".join(pieces))
    print(f"splice: routes of {len(names)} nets copied into {args.output}")


if __name__ == "__main__":
    main()
