#!/usr/bin/env python3
"""SRAM clock offset and tree figures of the routed block, from the flow's clock report."""

import argparse
import re
import sys

SRAM_OFFSET_MIN_PS = 80.0

ARRIVAL = re.compile(r"^(\w+): (slow|fast): register arrival mean ([\d.]+) ps, ([\d.]+) to ([\d.]+), skew ([\d.]+) ps over (\d+) pins$")
PORTS = re.compile(r"^(\w+): (slow|fast): port registers ([\d.]+) to ([\d.]+) ps, at most ([\d.]+) ps off the mean over (\d+) pins$")
SRAM = re.compile(r"^(\w+): (slow|fast): SRAM clock ([\d.]+) to ([\d.]+) ps, offset ([-\d.]+) to ([-\d.]+) ps before the mean$")
PIN = re.compile(r"^\S+/clk slow [-\d.]+ fast [-\d.]+$")
SETUP = re.compile(r"^(\w+): SRAM inputs setup ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stage", default="finish")
    args = parser.parse_args()

    figures = {}
    sram_pins = 0
    with open(args.report) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if PIN.match(line):
                sram_pins += 1
                continue
            for kind, pattern in (("arrival", ARRIVAL), ("ports", PORTS), ("sram", SRAM)):
                match = pattern.match(line)
                if match:
                    if match.group(1) != args.stage:
                        print(f"MISS line {number}: stage {match.group(1)}, expected {args.stage}")
                        return 1
                    figures[(kind, match.group(2))] = [float(value) for value in match.groups()[2:]]
                    break
            else:
                if not SETUP.match(line):
                    print(f"MISS line {number} not understood: {line}")
                    return 1

    missing = [f"{kind} {corner}" for kind in ("arrival", "ports", "sram") for corner in ("slow", "fast")
               if (kind, corner) not in figures]
    if missing or sram_pins != 12:
        print(f"MISS report incomplete: {', '.join(missing) or 'none missing'}, {sram_pins} SRAM clock pins of 12")
        return 1

    for corner in ("slow", "fast"):
        mean, earliest, latest, skew, pins = figures[("arrival", corner)]
        print(f"{corner}: insertion delay mean {mean:.1f} ps ({earliest:.1f} to {latest:.1f}), skew {skew:.1f} ps over {pins:.0f} pins")
        port_earliest, port_latest, port_off, port_pins = figures[("ports", corner)]
        print(f"{corner}: port registers {port_earliest:.1f} to {port_latest:.1f} ps, at most {port_off:.1f} ps off the mean")
        sram_earliest, sram_latest, offset_least, offset_most = figures[("sram", corner)]
        print(f"{corner}: SRAM clock {sram_earliest:.1f} to {sram_latest:.1f} ps, {offset_least:.1f} to {offset_most:.1f} ps ahead")

    # the SRAM input hold is met by this offset at FF
    offset = figures[("sram", "fast")][2]
    if offset < SRAM_OFFSET_MIN_PS:
        print(f"MISS SRAM clock offset {offset:.1f} ps at FF, at least {SRAM_OFFSET_MIN_PS:.0f} ps asked")
        return 1
    print(f"pass SRAM clock offset {offset:.1f} ps at FF, at least {SRAM_OFFSET_MIN_PS:.0f} ps asked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
