#!/usr/bin/env python3
"""Vt mix of a netlist or DEF, and utilisation of a placed DEF."""

import argparse
import collections
import gzip
import re
import sys

SLVT_LIMIT = 0.25
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")

# tap, filler and decap cells hold no switching logic and stay out of the share
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_masters(path):
    with open_text(path) as stream:
        text = strip_comments(stream.read())
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
                "supply0", "supply1", "tri", "parameter", "localparam", "logic"}
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    instance = re.compile(r"(?:^|;)\s*(" + identifier + r")\s+(?:#\s*\(.*?\)\s*)?(" + identifier + r")\s*\(", re.S)
    for match in instance.finditer(text):
        master = match.group(1)
        if master not in keywords:
            masters.append(master)
    return masters, None


def def_components(path):
    masters = []
    placed = []
    rows = []
    units = 1000
    die = None
    with open_text(path) as stream:
        text = stream.read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        die = [int(value) for value in match.groups()]
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"vt_mix: no COMPONENTS section in {path}")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        masters.append(words[2])
        placed.append("PLACED" in words or "FIXED" in words)
    return masters, {"units": units, "die": die, "rows": rows, "placed": placed}


def lef_macros(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and kind != "MACRO"):
                    kind, name = words[0], words[1]
                elif words[0] == "END" and words[1] == name:
                    kind = name = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    classes[name] = words[1].rstrip(";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        sizes[name] = size
                    else:
                        sites[name] = size
    return sizes, classes, sites


def core_box(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            sys.exit(f"vt_mix: site {site} is in no LEF given")
        width, height = (round(value * layout["units"]) for value in sites[site])
        x_end = x + (count_x - 1) * step_x + width
        y_end = y + (count_y - 1) * step_y + height
        boxes.append((x, y, x_end, y_end))
    if not boxes:
        sys.exit("vt_mix: the DEF has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes, for a DEF")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="highest SLVT share")
    options = parser.parse_args()

    is_def = re.search(r"\.def(\.gz)?$", options.design) is not None
    if is_def:
        masters, layout = def_components(options.design)
    else:
        masters, layout = verilog_masters(options.design)

    vt_counts = collections.Counter()
    physical = collections.Counter()
    others = collections.Counter()
    for master in masters:
        match = CELL_NAME.search(master)
        if not match:
            others[master] += 1
        elif PHYSICAL_ONLY.match(master):
            physical[master] += 1
        else:
            vt_counts[VT_NAMES[match.group(1)]] += 1

    cells = sum(vt_counts.values())
    if cells == 0:
        sys.exit(f"vt_mix: no standard cells found in {options.design}")
    print(f"design  {options.design}")
    print(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for vt in ("LVT", "SLVT", "RVT", "SRAM"):
        if vt_counts[vt] or vt in ("LVT", "SLVT"):
            print(f"{vt:<6} {vt_counts[vt]:>8} {100.0 * vt_counts[vt] / cells:>7.2f}%")
    print(f"{'all':<6} {cells:>8}")
    if physical:
        print(f"tap, filler and decap cells left out: {sum(physical.values())}")
    for master, count in sorted(others.items()):
        print(f"other instances: {count} x {master}")

    status = 0
    if layout is not None:
        if not options.lef:
            print("vt_mix: utilisation needs --lef with the cells' and macros' sizes", file=sys.stderr)
            status = 2
        else:
            sizes, classes, sites = lef_macros(options.lef)
            missing = sorted(set(master for master in masters if master not in sizes))
            if missing:
                sys.exit(f"vt_mix: no LEF size for {', '.join(missing[:10])}")
            if not all(layout["placed"]):
                print(f"vt_mix: {layout['placed'].count(False)} instances are not placed", file=sys.stderr)
                status = 2
            cell_area = 0.0
            macro_area = 0.0
            for master in masters:
                width, height = sizes[master]
                if master.startswith("FILLER"):
                    continue
                if classes.get(master) == "BLOCK":
                    macro_area += width * height
                else:
                    cell_area += width * height
            x_low, y_low, x_high, y_high = core_box(layout, sites)
            core_area = (x_high - x_low) * (y_high - y_low) / layout["units"] ** 2
            utilisation = (cell_area + macro_area) / core_area
            print(f"standard cell area  {cell_area:10.1f} um2")
            print(f"macro area          {macro_area:10.1f} um2")
            print(f"core area           {core_area:10.1f} um2 "
                  f"({(x_high - x_low) / layout['units']:.3f} x {(y_high - y_low) / layout['units']:.3f} um)")
            print(f"utilisation         {100.0 * utilisation:10.2f}%")

    share = vt_counts["SLVT"] / cells
    if share > options.limit:
        print(f"FAIL: SLVT share {100.0 * share:.2f}% is above {100.0 * options.limit:.0f}%")
        return 1
    print(f"SLVT share {100.0 * share:.2f}%, at most {100.0 * options.limit:.0f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
