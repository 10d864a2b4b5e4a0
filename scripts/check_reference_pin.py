#!/usr/bin/env python3
"""The reference pin of each hand-off constraint file against the one that sign-off timed with."""

import argparse
import re
import sys

REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|(\S+?))\]")


def reference_pins(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"FAIL: {path}: {error.strerror}")
    return {braced or bare for braced, bare in REFERENCE.findall(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("HANDOFF", "SIGNOFF"),
                        help="a hand-off constraint file and the sign-off's effective constraints of its mode and corner")
    args = parser.parse_args()

    failed = False
    for handoff, signoff in args.pair:
        written = reference_pins(handoff)
        timed = reference_pins(signoff)
        if len(written) != 1 or len(timed) != 1:
            print(f"FAIL: {handoff} names {len(written)} reference pins, {signoff} names {len(timed)}; one each expected")
            failed = True
        elif written != timed:
            print(f"FAIL: {handoff} counts from {written.pop()}, sign-off from {timed.pop()}")
            failed = True
        else:
            print(f"{handoff}: {written.pop()}, as in sign-off")
    if failed:
        sys.exit(1)
    print("reference pins: PASS")


if __name__ == "__main__":
    main()
