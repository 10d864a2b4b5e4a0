#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(
    r"^(?P<layer>M\d+)(?P<taper> TAPER)? \( (?P<x>-?\d+) (?P<y>-?\d+) \)"
    r"(?: (?P<via>\S+)| \( (?P<x2>-?\d+|\*) (?P<y2>-?\d+|\*) \)| RECT \( (?P<rect>-?\d+ -?\d+ -?\d+ -?\d+) \))$")


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"^\s*- (\S+)\s.*?;\s*$", text[start:end], re.M | re.S):
        entries[match.group(1)] = (start + match.start(), start + match.end())
    return entries


def level(layer):
    return int(layer[1:])


def split_entry(entry):
    """header text and the routing statements of one net entry"""
    body = entry.rstrip()
    if not body.endswith(";"):
        raise ValueError("entry does not end with ;")
    body = body[:-1]
    position = body.find("+ ROUTED")
    if position < 0:
        return body.rstrip(), []
    header = body[:position].rstrip()
    statements = []
    for line in re.split(r"\n\s*(?:\+ ROUTED|NEW) ", "\n" + body[position + len("+ ROUTED "):].strip()):
        line = " ".join(line.split())
        if line:
            statements.append(line)
    return header, statements


class Element:
    def __init__(self, index, kind, layer, nodes, text, taper=False, rect=None, via=None):
        self.index = index
        self.kind = kind
        self.layer = layer
        self.nodes = nodes
        self.text = text
        self.taper = taper
        self.rect = rect
        self.via = via


def parse(statements):
    elements = []
    for index, text in enumerate(statements):
        match = STATEMENT.match(text)
        if not match:
            raise ValueError(f"unparsed routing statement: {text}")
        layer = match.group("layer")
        x, y = int(match.group("x")), int(match.group("y"))
        taper = match.group("taper") is not None
        if match.group("via"):
            via = match.group("via")
            numbers = re.match(r"(?:VIA|via)(\d)_?(\d)", via)
            if not numbers or int(numbers.group(1)) != level(layer) or int(numbers.group(2)) != level(layer) + 1:
                raise ValueError(f"via {via} does not join {layer} to the layer above")
            upper = f"M{level(layer) + 1}"
            elements.append(Element(index, "via", layer, [(layer, x, y), (upper, x, y)], text, taper, via=via))
        elif match.group("rect"):
            offsets = [int(value) for value in match.group("rect").split()]
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            elements.append(Element(index, "rect", layer, [(layer, x, y)], text, taper, rect=rect))
        else:
            x2 = x if match.group("x2") == "*" else int(match.group("x2"))
            y2 = y if match.group("y2") == "*" else int(match.group("y2"))
            if x2 != x and y2 != y:
                raise ValueError(f"diagonal wire: {text}")
            elements.append(Element(index, "wire", layer, [(layer, x, y), (layer, x2, y2)], text, taper))
    return elements


def on_segment(node, start, end):
    _, x, y = node
    return (min(start[1], end[1]) <= x <= max(start[1], end[1]) and min(start[2], end[2]) <= y <= max(start[2], end[2])
            and (x == start[1] == end[1] or y == start[2] == end[2]))


def build_edges(elements):
    """wires split at every node that lies on them, vias, and patches that hang on a node"""
    nodes_by_layer = defaultdict(set)
    for element in elements:
        for node in element.nodes:
            nodes_by_layer[node[0]].add(node)
    edges = []
    for element in elements:
        if element.kind == "wire":
            start, end = element.nodes
            inner = sorted((node for node in nodes_by_layer[element.layer]
                            if node not in (start, end) and on_segment(node, start, end)),
                           key=lambda node: abs(node[1] - start[1]) + abs(node[2] - start[2]))
            points = [start] + inner + [end]
            for first, second in zip(points, points[1:]):
                edges.append({"element": element, "nodes": (first, second), "layer": element.layer})
        elif element.kind == "via":
            edges.append({"element": element, "nodes": tuple(element.nodes), "layer": element.layer})
    return edges


def inside(node, rect, margin=0):
    _, x, y = node
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


# a kept shape as its centre line grown by a via's landing, against a pin's shape on the same layer
SPACING = 18

# output pins of the library's cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
LANDING = 14


def clearance(edge, pin_layer, rect):
    if not any(node[0] == pin_layer for node in edge["nodes"]):
        return None
    points = [node for node in edge["nodes"] if node[0] == pin_layer]
    x1 = min(node[1] for node in points) - LANDING
    x2 = max(node[1] for node in points) + LANDING
    y1 = min(node[2] for node in points) - LANDING
    y2 = max(node[2] for node in points) + LANDING
    dx = max(0, rect[0] - x2, x1 - rect[2])
    dy = max(0, rect[1] - y2, y1 - rect[3])
    return math.hypot(dx, dy)


def wire_meets(edge, pin_layer, rect):
    if edge["element"].kind != "wire" or edge["layer"] != pin_layer:
        return False
    (_, x1, y1), (_, x2, y2) = edge["nodes"]
    return min(x1, x2) <= rect[2] and max(x1, x2) >= rect[0] and min(y1, y2) <= rect[3] and max(y1, y2) >= rect[1]


def pin_nodes(edges, pins):
    """the nodes that lie on each pin's shapes"""
    touching = defaultdict(set)
    for edge in edges:
        for node in edge["nodes"]:
            for key, shapes in pins.items():
                for layer, rect in shapes:
                    if node[0] == layer and inside(node, rect):
                        touching[key].add(node)
    return touching


def components(edges, pins):
    parent = {}

    def find(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    for edge in edges:
        join(edge["nodes"][0], edge["nodes"][1])
    for key, nodes in pin_nodes(edges, pins).items():
        for node in nodes:
            join(("pin", key), node)
    for edge in edges:
        for key, shapes in pins.items():
            if any(wire_meets(edge, layer, rect) for layer, rect in shapes):
                join(("pin", key), edge["nodes"][0])
    return {key: find(("pin", key)) for key in pins}


def prune(name, elements, kept_pins, lost_pins, layers):
    edges = build_edges(elements)
    before = components(edges, {**kept_pins, **lost_pins})
    if len(set(before.values())) > 1:
        raise ValueError(f"{name}: the old wiring does not join its old pins")
    terminals = set()
    for nodes in pin_nodes(edges, kept_pins).values():
        terminals |= nodes
    anchored = {id(edge) for edge in edges
                if any(wire_meets(edge, layer, rect) for shapes in kept_pins.values() for layer, rect in shapes)}

    def removable(edge):
        element = edge["element"]
        if element.kind == "via":
            return element.layer in layers and f"M{level(element.layer) + 1}" in layers
        return element.layer in layers

    # leaves on the cut layers go, one at a time, so that what stays is joined; a node of a held layer's shape keeps
    # the wire that lands on it, since the extraction refuses metal that reaches no pin
    held_nodes = set()
    for edge in edges:
        if not removable(edge):
            held_nodes.update(edge["nodes"])
    alive = set(range(len(edges)))
    changed = True
    while changed:
        changed = False
        degree = defaultdict(int)
        for index in alive:
            for node in edges[index]["nodes"]:
                degree[node] += 1
        for index in sorted(alive):
            edge = edges[index]
            if not removable(edge) or id(edge) in anchored:
                continue
            if any(node in held_nodes for node in edge["nodes"]):
                continue
            if any(degree[node] == 1 and node not in terminals for node in edge["nodes"]):
                alive.discard(index)
                for node in edge["nodes"]:
                    degree[node] -= 1
                changed = True
    remaining = [edges[index] for index in sorted(alive)]

    # the kept pins still joined, and no shape left on a lost pin
    after = components(remaining, kept_pins)
    if len(kept_pins) > 1 and len(set(after.values())) > 1:
        raise ValueError(f"{name}: pruning split the wiring of its kept pins")
    live_nodes = {node for edge in remaining for node in edge["nodes"]}
    for key, shapes in lost_pins.items():
        for layer, rect in shapes:
            if any(node[0] == layer and inside(node, rect) for node in live_nodes) or \
                    any(wire_meets(edge, layer, rect) for edge in remaining):
                raise ValueError(f"{name}: a wire still meets the lost pin {key}")
            for edge in remaining:
                gap = clearance(edge, layer, rect)
                if gap is not None and gap < SPACING:
                    raise ValueError(f"{name}: a kept {edge['element'].text} lies {gap:.0f} nm from the lost pin {key}, "
                                     f"which is now another net's")

    # statements: whole elements verbatim, split wires as their kept pieces, patches while their node lives
    pieces = defaultdict(list)
    for edge in remaining:
        pieces[edge["element"].index].append(edge)
    statements = []
    removed = 0
    for element in elements:
        if element.kind == "rect":
            if element.nodes[0] in live_nodes:
                statements.append(element.text)
            elif element.layer in layers:
                removed += 1
            else:
                statements.append(element.text)
            continue
        kept = pieces.get(element.index, [])
        if element.kind == "via" or not kept:
            if kept:
                statements.append(element.text)
            else:
                removed += 1
            continue
        if len(kept) == len([edge for edge in edges if edge["element"] is element]):
            statements.append(element.text)
            continue
        removed += 1
        for edge in kept:
            (layer, x1, y1), (_, x2, y2) = edge["nodes"]
            second = f"( {x2} * )" if y1 == y2 else f"( * {y2} )"
            taper = " TAPER" if element.taper else ""
            statements.append(f"{layer}{taper} ( {x1} {y1} ) {second}")
    return statements, removed


def distance(first, second):
    (fx1, fy1, fx2, fy2), (sx1, sy1, sx2, sy2) = first, second
    return math.hypot((fx1 + fx2 - sx1 - sx2) / 2, (fy1 + fy2 - sy1 - sy2) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rewired")
    parser.add_argument("pins")
    parser.add_argument("layers")
    parser.add_argument("output")
    parser.add_argument("routes")
    args = parser.parse_args()

    layers = set(args.layers.split(","))
    text = open(args.rewired).read()
    entries = net_entries(text)
    pins = defaultdict(lambda: {"keep": defaultdict(list), "lost": defaultdict(list), "gained": defaultdict(list)})
    order = []
    for line in open(args.pins):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 9 or fields[1] not in ("keep", "lost", "gained"):
            sys.exit(f"prune: unparsed pin line: {line.strip()}")
        net, role, inst, pin, layer = fields[:5]
        if net not in order:
            order.append(net)
        pins[net][role][(inst, pin)].append((layer, tuple(int(value) for value in fields[5:])))

    replaced = {}
    routes = []
    summary = defaultdict(int)
    for net in order:
        if net not in entries:
            sys.exit(f"prune: {net} is not in {args.rewired}")
        header, statements = split_entry(text[slice(*entries[net])])
        roles = pins[net]
        kept_pins = dict(roles["keep"])
        if not statements:
            if len(kept_pins) + len(roles["gained"]) > 1:
                routes.append(f"{net} whole")
                summary["routed whole"] += 1
            continue
        try:
            elements = parse(statements)
            on_cut_layers = all(element.layer in layers and
                                (element.kind != "via" or f"M{level(element.layer) + 1}" in layers)
                                for element in elements)
            if on_cut_layers:
                # a net wired on the cut layers alone is routed again whole, which leaves no dead end and no cut
                # line end beside another net
                new_statements, removed = [], len(elements)
            else:
                new_statements, removed = prune(net, elements, kept_pins, dict(roles["lost"]), layers)
        except ValueError as error:
            sys.exit(f"prune: {error}")
        summary["statements removed"] += removed
        if on_cut_layers:
            if len(kept_pins) + len(roles["gained"]) > 1:
                routes.append(f"{net} whole")
                summary["routed whole"] += 1
            else:
                summary["left with one pin"] += 1
        elif roles["gained"]:
            # the branch joins the gained pins to the kept driver, else to the kept pin nearest them all, because the
            # old wire's via can cover a small input pin and leave the router no access point beside it
            if not kept_pins:
                sys.exit(f"prune: {net} gains pins but keeps none")
            gained = [shapes[0][1] for shapes in roles["gained"].values()]
            drivers = [key for key in kept_pins if key[1] in OUTPUT_PINS]
            anchor = min(drivers or kept_pins, key=lambda key: sum(distance(kept_pins[key][0][1], rect) for rect in gained))
            terminals = [f"{inst} {pin}" for inst, pin in roles["gained"]] + [f"{anchor[0]} {anchor[1]}"]
            routes.append(f"{net} branch {' '.join(terminals)}")
            summary["given a branch"] += 1
        else:
            summary["cut only"] += 1
        if new_statements:
            routing = "\n      + ROUTED " + "\n      NEW ".join(new_statements)
        else:
            routing = ""
        replaced[net] = header + routing + " ;"

    pieces = []
    position = 0
    for net in sorted(replaced, key=lambda item: entries[item][0]):
        begin, end = entries[net]
        pieces.append(text[position:begin])
        indent = re.match(r"\s*", text[begin:end]).group(0)
        pieces.append(indent + replaced[net].lstrip())
        position = end
    pieces.append(text[position:])
    with open(args.output, "w") as stream:
        stream.write("".join(pieces))
    with open(args.routes, "w") as stream:
        stream.write("".join(line + "\n" for line in routes))
    print("prune: " + ", ".join(f"{count} {what}" for what, count in sorted(summary.items())))


if __name__ == "__main__":
    main()
