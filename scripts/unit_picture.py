#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

# unit names, legend names and colours, in data-flow order
UNITS = [
    ("hdr_ingress", "header ingress", (255, 225, 25)),
    ("cmd_ingress", "command ingress", (245, 130, 49)),
    ("prq", "PRQ table", (70, 110, 255)),
    ("umq", "UMQ table", (66, 212, 244)),
    ("list", "overflow list", (220, 190, 255)),
    ("engine", "match engine, rest", (60, 180, 75)),
    ("ring_writer", "ring writer", (230, 25, 75)),
    ("ring_bank", "ring banks", (250, 190, 212)),
    ("ring_manager", "ring manager", (240, 50, 230)),
    ("delivery", "delivery", (191, 239, 69)),
    ("completion", "completion", (0, 160, 150)),
    ("reset", "reset sync", (190, 190, 110)),
    ("clock", "clock tree", (170, 110, 40)),
    ("port", "port buffers", (170, 255, 195)),
    ("hold", "hold buffers", (150, 150, 150)),
    ("spare", "spare cells", (255, 255, 255)),
    ("none", "unassigned", (85, 85, 85)),
]
UNIT_INDEX = {unit[0]: index for index, unit in enumerate(UNITS)}
# only these vote in the propagation, the flow's own cells and the grey rest do not
VOTING = UNIT_INDEX["reset"] + 1

NAME_RULES = [
    (r"u_match_engine\.u_prq\.", "prq"),
    (r"u_match_engine\.u_umq\.", "umq"),
    (r"u_match_engine\.u_list\.", "list"),
    (r"u_match_engine\.", "engine"),
    (r"u_hdr_ingress\.", "hdr_ingress"),
    (r"u_cmd_ingress\.", "cmd_ingress"),
    (r"u_ring_writer\.", "ring_writer"),
    (r"u_ring_bank\d\.", "ring_bank"),
    (r"u_ring_manager\.", "ring_manager"),
    (r"u_delivery\.", "delivery"),
    (r"u_completion\.", "completion"),
    (r"u_reset_sync\.|reset_\w+\$", "reset"),
    (r"clkbuf|clockgate|sram_clock|clock_delay|clock_root", "clock"),
    (r"port_buffer|scan_in_delay|input\d|output\d", "port"),
    (r"hold\d", "hold"),
    (r"spare_\d+_", "spare"),
]
NAME_RULE = re.compile("|".join("(?P<%s>^(?:%s))" % (unit, pattern) for pattern, unit in NAME_RULES))

# clock, scan and macro clock pins tie every unit to every other one
SKIPPED_PINS = {"CLK", "GCLK", "SE", "SI", "clk"}
# an unbuffered tie, scan enable or reset net would reach across units and vote everywhere
NET_LIMIT = 100

FONT = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408", ":": "000c0c000c0c00",
    "-": "0000001f000000", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    "%": "18190204081303", "_": "0000000000001f", "=": "00001f001f0000", "+": "0004041f040400",
    "[": "0e08080808080e", "]": "0e02020202020e", "#": "0a0a1f0a1f0a0a",
}
FONT = {char: [int(code[2 * row:2 * row + 2], 16) for row in range(7)]
        for char, code in FONT.items()}


def read_lef(paths):
    sizes = {}
    physical = set()
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and len(words) > 2 and words[2] in ("WELLTAP", "SPACER", "ENDCAP"):
                    physical.add(macro)
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, physical


def read_def(path, need_nets):
    dbu = 1000.0
    die = None
    names, masters, origins, orients = [], [], [], []
    pins = []
    section = None
    statement = []
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and need_nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets" or not need_nets:
                    break
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = component.search(text)
                if match:
                    names.append(match.group(1).replace("\\", ""))
                    masters.append(match.group(2))
                    origins.append((int(match.group(3)), int(match.group(4))))
                    orients.append(match.group(5))
            else:
                # routed nets carry points as ( x y ), which name no instance and are dropped later
                net = text.split(None, 2)[1]
                for instance, pin in connection.findall(text):
                    pins.append((net, instance.replace("\\", ""), pin))
    return dbu, die, names, masters, origins, orients, pins


def read_verilog(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    token = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][\w]+)|(\d+)|(\S)")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    pins = []
    aliases = []

    # statements as token lists
    def statements():
        current = []
        for match in token.finditer(text):
            escaped, word, constant, number, symbol = match.groups()
            if symbol == ";":
                yield current
                current = []
            elif escaped is not None:
                current.append(("id", escaped))
            elif word is not None:
                current.append(("id", word))
            elif constant is not None:
                current.append(("const", constant))
            elif number is not None:
                current.append(("num", number))
            else:
                current.append(("sym", symbol))
            if word == "endmodule":
                current = []

    def nets(tokens):
        found = []
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id":
                if position + 2 < len(tokens) and tokens[position + 1] == ("sym", "[") and tokens[position + 2][0] == "num":
                    high = int(tokens[position + 2][1])
                    low = high
                    position += 3
                    if tokens[position] == ("sym", ":"):
                        low = int(tokens[position + 1][1])
                        position += 2
                    step = 1 if low >= high else -1
                    found.extend("%s[%d]" % (value, bit) for bit in range(high, low + step, step))
                else:
                    found.append(value)
            position += 1
        return found

    for tokens in statements():
        if not tokens or tokens[0][0] != "id":
            continue
        head = tokens[0][1]
        if head in keywords or head == "parameter":
            continue
        if head == "assign":
            split = tokens.index(("sym", "="))
            aliases.append((nets(tokens[1:split]), nets(tokens[split + 1:])))
            continue
        instance = tokens[1][1]
        position = 2
        while position < len(tokens):
            if tokens[position] == ("sym", ".") and tokens[position + 1][0] == "id":
                pin = tokens[position + 1][1]
                depth = 0
                end = position + 2
                while True:
                    if tokens[end] == ("sym", "("):
                        depth += 1
                    elif tokens[end] == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                for net in nets(tokens[position + 3:end]):
                    pins.append((net, instance, pin))
                position = end
            position += 1

    # nets joined by assigns
    root = {}
    for left, right in aliases:
        for a, b in zip(left, right):
            root[a] = root.get(b, b)
    if root:
        pins = [(root.get(net, net), instance, pin) for net, instance, pin in pins]
    return pins


def seed(name):
    match = NAME_RULE.match(name)
    if match:
        return UNIT_INDEX[match.lastgroup]
    return -1


def propagate(labels, fixed, pin_cell, pin_net, net_count, rounds):
    count = len(labels)
    voting = VOTING
    pins_of_cell = np.bincount(pin_cell, minlength=count)
    # a fixed small jitter breaks ties at random but the same way every run, because breaking them by unit
    # order would hand every tie in logic shared by PRQ and UMQ to PRQ
    jitter = np.random.default_rng(1).random((count, voting)) * 0.1
    history = []
    previous = None
    for _ in range(rounds):
        pin_label = labels[pin_cell]
        valid = (pin_label >= 0) & (pin_label < voting)
        net_votes = np.bincount(pin_net[valid] * voting + pin_label[valid],
                                minlength=net_count * voting).reshape(net_count, voting)
        gathered = net_votes[pin_net]
        cell_votes = np.stack([np.bincount(pin_cell, weights=gathered[:, unit], minlength=count)
                               for unit in range(voting)], axis=1)

        # a cell keeps half a vote for its own unit in place of the votes of its own pins
        own = (labels >= 0) & (labels < voting)
        cell_votes[np.nonzero(own)[0], labels[own]] -= pins_of_cell[own] - 0.5
        cell_votes += jitter
        best = cell_votes.argmax(axis=1)
        update = ~fixed & (cell_votes.max(axis=1) > 0.75)
        changed = int(np.count_nonzero(labels[update] != best[update]))
        before = labels.copy()
        labels[update] = best[update]
        history.append(changed)

        # a few cells can swap two units for ever, which ends the loop as well
        if changed == 0 or (previous is not None and np.array_equal(labels, previous)):
            break
        previous = before
    swapping = int(np.count_nonzero(labels != before)) if changed else 0
    return labels, history, swapping


def draw_text(image, x, y, text, colour, scale=2):
    for offset, char in enumerate(text):
        rows = FONT.get(char.upper(), FONT["#"])
        left = x + offset * 6 * scale
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    top = y + row * scale
                    image[top:top + scale, left + column * scale:left + column * scale + scale] = colour


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_box(image, x0, y0, x1, y1, colour, width=1, dash=0):
    height, full_width = image.shape[:2]
    x0, x1 = max(0, x0), min(full_width - 1, x1)
    y0, y1 = max(0, y0), min(height - 1, y1)
    for shift in range(width):
        for y in (y0 + shift, y1 - shift):
            row = image[y, x0:x1 + 1]
            if dash:
                row[(np.arange(len(row)) // dash) % 2 == 0] = colour
            else:
                row[:] = colour
        for x in (x0 + shift, x1 - shift):
            column = image[y0:y1 + 1, x]
            if dash:
                column[(np.arange(len(column)) // dash) % 2 == 0] = colour
            else:
                column[:] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = np.zeros((height, width * 3 + 1), dtype=np.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 6)))
        stream.write(chunk(b"IEND", b""))


def parse_region(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError("a region is x0,y0,x1,y1 in um")
    x0, y0, x1, y1 = values
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    default_lefs = [os.path.join(lef_folder, name) for name in
                    ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef")]
    parser = argparse.ArgumentParser(description="placed layout of tmu with every unit in its own colour")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--netlist", help="placed Verilog netlist, else the NETS of the DEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the L and SL cells and the SRAM)")
    parser.add_argument("--region", action="append", type=parse_region, default=[],
                        help="x0,y0,x1,y1 in um, reported by unit and outlined in the picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--rounds", type=int, default=50)
    arguments = parser.parse_args()
    start = time.time()

    # cells and sizes
    sizes, physical = read_lef(arguments.lef or default_lefs)
    dbu, die, names, masters, origins, orients, def_pins = read_def(arguments.def_file, not arguments.netlist)
    if die is None or not names:
        sys.exit("unit_picture: no die area or no placed components in %s" % arguments.def_file)
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit("unit_picture: no LEF size for %s" % ", ".join(missing[:5]))
    keep = [index for index, master in enumerate(masters) if master not in physical]
    names = [names[index] for index in keep]
    masters = [masters[index] for index in keep]
    origin = np.array([origins[index] for index in keep], dtype=float) / dbu
    size = np.array([sizes[master] for master in masters])
    turned = np.array([orients[index] in ("E", "W", "FE", "FW") for index in keep])
    size[turned] = size[turned][:, ::-1]
    area = size[:, 0] * size[:, 1]
    centre = origin + size / 2.0
    is_macro = size[:, 1] > 10.0
    cell_index = {name: index for index, name in enumerate(names)}
    count = len(names)

    # connectivity
    pins = read_verilog(arguments.netlist) if arguments.netlist else def_pins
    net_index = {}
    pin_cell, pin_net = [], []
    for net, instance, pin in pins:
        if pin in SKIPPED_PINS:
            continue
        cell = cell_index.get(instance)
        if cell is None:
            continue
        pin_cell.append(cell)
        pin_net.append(net_index.setdefault(net, len(net_index)))
    if not pin_cell:
        sys.exit("unit_picture: no cell of the DEF is found in the netlist")
    pin_cell = np.array(pin_cell, dtype=np.int64)
    pin_net = np.array(pin_net, dtype=np.int64)
    net_size = np.bincount(pin_net)
    used = (net_size[pin_net] > 1) & (net_size[pin_net] <= NET_LIMIT)
    pin_cell, pin_net = pin_cell[used], pin_net[used]

    # seeds from names, then propagation
    labels = np.array([seed(name) for name in names], dtype=np.int64)
    fixed = labels >= 0
    labels, history, swapping = propagate(labels, fixed, pin_cell, pin_net, len(net_index), arguments.rounds)
    unassigned = labels < 0
    labels[unassigned] = UNIT_INDEX["none"]
    if history[-1] and not swapping:
        print("unit_picture: %d cells still changing unit after %d rounds" % (history[-1], len(history)))

    # table
    cells = ~is_macro
    print("%s: %d cells and %d macros, %d cells named after their unit or the flow, %d by propagation, %d unassigned"
          % (os.path.basename(arguments.def_file), cells.sum(), is_macro.sum(), (fixed & cells).sum(),
             (~fixed & ~unassigned & cells).sum(), (unassigned & cells).sum()))
    print("propagation: %d rounds, cells changed per round %s%s"
          % (len(history), " ".join(str(changed) for changed in history),
             ", then %d cells swap between two units" % swapping if swapping else ""))
    print()
    print("%-19s %6s %6s %9s %6s  %13s  %-25s  %-25s" % ("unit", "cells", "macros", "cell um2", "area%",
                                                       "centroid um", "box x, y um", "middle 90% x, y um"))
    cell_area = area[cells].sum()
    for unit, (key, title, colour) in enumerate(UNITS):
        member = cells & (labels == unit)
        macros = int(np.count_nonzero(is_macro & (labels == unit)))
        if not member.any():
            print("%-19s %6d %6d" % (title, 0, macros))
            continue
        points = centre[member]
        weight = area[member]
        cx, cy = (points * weight[:, None]).sum(axis=0) / weight.sum()
        low = origin[member].min(axis=0)
        high = (origin[member] + size[member]).max(axis=0)
        p5 = np.percentile(points, 5, axis=0)
        p95 = np.percentile(points, 95, axis=0)
        print("%-19s %6d %6d %9.1f %6.1f  %6.1f %6.1f  %5.1f-%-5.1f %5.1f-%-5.1f  %5.1f-%-5.1f %5.1f-%-5.1f"
              % (title, member.sum(), macros, weight.sum(), 100.0 * weight.sum() / cell_area, cx, cy,
                 low[0], high[0], low[1], high[1], p5[0], p95[0], p5[1], p95[1]))
    print("%-19s %6d %6d %9.1f" % ("total", cells.sum(), is_macro.sum(), cell_area))

    # regions, by the cell centre
    for x0, y0, x1, y1 in arguments.region:
        inside = cells & (centre[:, 0] >= x0) & (centre[:, 0] <= x1) & (centre[:, 1] >= y0) & (centre[:, 1] <= y1)
        region_area = area[inside].sum()
        print()
        print("region x %.1f to %.1f um, y %.1f to %.1f um: %d cells, %.1f um2, %.0f%% of the region"
              % (x0, x1, y0, y1, inside.sum(), region_area, 100.0 * region_area / ((x1 - x0) * (y1 - y0))))
        print("%-19s %6s %6s %9s %6s" % ("unit", "cells", "named", "cell um2", "area%"))
        rows = []
        for unit, (key, title, colour) in enumerate(UNITS):
            member = inside & (labels == unit)
            if member.any():
                rows.append((area[member].sum(), member.sum(), (member & fixed).sum(), title))
        for unit_area, members, named, title in sorted(rows, reverse=True):
            print("%-19s %6d %6d %9.1f %6.1f" % (title, members, named, unit_area, 100.0 * unit_area / region_area))

    # raster, north up
    dx0, dy0, dx1, dy1 = (value / dbu for value in die)
    scale = (arguments.width - 1) / (dx1 - dx0)
    die_height = int(round((dy1 - dy0) * scale)) + 1
    legend_columns = 4
    legend_rows = -(-len(UNITS) // legend_columns)
    legend_top = die_height + 16
    image = np.zeros((legend_top + 42 + legend_rows * 26, arguments.width, 3), dtype=np.uint8)
    image[:] = (16, 16, 16)
    die_image = image[:die_height]
    palette = np.array([colour for key, title, colour in UNITS], dtype=np.uint8)

    def to_pixels(x, y):
        return (x - dx0) * scale, (dy1 - y) * scale

    left, bottom = to_pixels(origin[:, 0], origin[:, 1])
    right, top = to_pixels(origin[:, 0] + size[:, 0], origin[:, 1] + size[:, 1])
    px0 = np.floor(left).astype(int)
    px1 = np.maximum(np.floor(right).astype(int), px0 + 1)
    py0 = np.floor(top).astype(int)
    py1 = np.maximum(np.floor(bottom).astype(int), py0 + 1)

    # grey first, the flow's own cells over the units, and the smallest units last and larger so that they show
    members = np.bincount(labels[cells], minlength=len(UNITS))
    rank = np.where(labels < VOTING, 1, 2)
    rank[labels == UNIT_INDEX["none"]] = 0
    rank[members[labels] < 100] = 3
    rank[labels == UNIT_INDEX["spare"]] = 3
    small = rank == 3
    px1[small] = np.maximum(px1[small], px0[small] + 4)
    py1[small] = np.maximum(py1[small], py0[small] + 4)
    order = np.argsort(rank, kind="stable")
    for index in order:
        if cells[index]:
            die_image[py0[index]:py1[index], px0[index]:px1[index]] = palette[labels[index]]

    # macros
    for index in np.nonzero(is_macro)[0]:
        colour = palette[labels[index]]
        x0, y0, x1, y1 = px0[index], py0[index], px1[index] - 1, py1[index] - 1
        die_image[y0:y1 + 1, x0:x1 + 1] = (colour * 0.18).astype(np.uint8)
        draw_box(die_image, x0, y0, x1, y1, colour, width=2)
        way = re.search(r"g_way\[(\d+)\]", names[index])
        sram = re.search(r"u_ring_bank(\d)\.g_sram\[(\d+)\]", names[index])
        if way:
            lines = [UNITS[labels[index]][1].split()[0], "way " + way.group(1)]
        elif sram:
            lines = ["bank " + sram.group(1), "sram " + sram.group(2)]
        else:
            lines = [masters[index]]
        middle = (y0 + y1) // 2 - len(lines) * 10
        for number, line in enumerate(lines):
            draw_text(die_image, (x0 + x1 + 2 - text_width(line)) // 2, middle + number * 20, line, colour)

    draw_box(image, 0, 0, arguments.width - 1, die_height - 1, (200, 200, 200))
    for x0, y0, x1, y1 in arguments.region:
        rx0, ry1 = to_pixels(x0, y0)
        rx1, ry0 = to_pixels(x1, y1)
        draw_box(die_image, int(rx0), int(ry0), int(rx1), int(ry1), (255, 255, 255), width=2, dash=6)

    # legend, cell counts without macros
    title = "%s, %d cells by unit, %d rounds of label propagation" % (
        os.path.basename(arguments.def_file), cells.sum(), len(history))
    draw_text(image, 12, legend_top, title, (220, 220, 220))
    column_width = arguments.width // legend_columns
    for unit, (key, name, colour) in enumerate(UNITS):
        column, row = unit // legend_rows, unit % legend_rows
        x = 12 + column * column_width
        y = legend_top + 34 + row * 26
        image[y:y + 14, x:x + 24] = colour
        label = "%s %s" % (name, format(int(np.count_nonzero(cells & (labels == unit))), ","))
        draw_text(image, x + 34, y, label, (220, 220, 220))

    write_png(arguments.png, image)
    print()
    print("%s: %d x %d pixels, %.1f s" % (arguments.png, image.shape[1], image.shape[0], time.time() - start))


if __name__ == "__main__":
    main()
