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


def routing(entry):
    """the routing statements of one net entry, without the keyword that opens them"""
    body = entry.rstrip()[:-1]
    position = body.find("+ ROUTED")
    if position < 0:
        return body.rstrip(), []
    lines = re.split(r"\n\s*(?:\+ ROUTED|NEW) ", "\n" + body[position + len("+ ROUTED "):].strip())
    return body[:position].rstrip(), [" ".join(line.split()) for line in lines if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pruned")
    parser.add_argument("routed")
    parser.add_argument("routes")
    parser.add_argument("output")
    args = parser.parse_args()

    pruned = open(args.pruned).read()
    routed = open(args.routed).read()
    names = [line.split()[0] for line in open(args.routes) if line.strip()]
    old = net_entries(pruned)
    new = net_entries(routed)

    missing = [name for name in names if name not in old or name not in new]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets are not in both layouts, such as {missing[:3]}")
    unrouted = [name for name in names if not routing(routed[slice(*new[name])])[1]]
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} nets have no route, such as {unrouted[:3]}")

    # the new routes go after the kept wires of each net
    pieces = []
    position = 0
    for name in sorted(names, key=lambda item: old[item][0]):
        begin, end = old[name]
        header, kept = routing(pruned[begin:end])
        statements = kept + routing(routed[slice(*new[name])])[1]
        pieces.append(pruned[position:begin])
        pieces.append(header + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;")
        position = end
    pieces.append(pruned[position:])
    with open(args.output, "w") as stream:
        stream.write("".join(pieces))
    print(f"splice: routes of {len(names)} nets copied into {args.output}")


if __name__ == "__main__":
    main()
